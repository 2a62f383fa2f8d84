-- Dispatcher pipeline, cycle by cycle: header lookup in the in-flight table, allocation one cycle later

const
  ENTRIES : 2;                -- in-flight entries
  KEYS : 2;                   -- distinct (ue, cb) values
  HEADERS : 4;                -- headers in one run
  BYPASS : true;              -- the lookup also compares with the entry that stage 2 allocates this cycle

type
  entry_id : 0..ENTRIES-1;
  key_t : 0..KEYS-1;
  header_count : 0..HEADERS;

  entry_rec : record
    valid : boolean;
    key : key_t;
  end;

  stage_rec : record
    full : boolean;
    key : key_t;
    hit : boolean;            -- stage 2 only: the lookup found a match or no free entry
  end;

var
  table : array [entry_id] of entry_rec;
  lookup : stage_rec;         -- stage 1
  allocate : stage_rec;       -- stage 2
  sent : header_count;
  dispatched : header_count;

function match(k : key_t) : boolean;
begin
  for e : entry_id do
    if table[e].valid & table[e].key = k then
      return true;
    endif;
  endfor;
  return false;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_id do
    if !table[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- One clock edge. The inputs of the cycle are a new header (when stage 1 is free) and at most one clear.
ruleset arrive : boolean; new_key : key_t; clear_any : boolean; clear_entry : entry_id do
  rule "clock edge"
    (!arrive | sent < HEADERS) & (!clear_any | table[clear_entry].valid)
  ==>
  var allocating : boolean;
  var stage1_hit : boolean;
  var stage2_moves : boolean;
  var placed : boolean;
  begin
    -- stage 2: allocate on a miss with a free entry, else send the header back to stage 1
    allocating := allocate.full & !allocate.hit;
    stage2_moves := allocating;

    -- stage 1: compare with the table as it stands before this edge
    stage1_hit := lookup.full & match(lookup.key);
    if BYPASS & allocating & lookup.full & allocate.key = lookup.key then
      stage1_hit := true;
    endif;
    if lookup.full & (free_entries() = 0 | (allocating & free_entries() = 1)) then
      stage1_hit := true;
    endif;

    -- table updates at the edge
    if allocating then
      placed := false;
      for e : entry_id do
        if !placed & !table[e].valid then
          table[e].valid := true;
          table[e].key := allocate.key;
          placed := true;
        endif;
      endfor;
      assert placed "allocation with no free entry";
      dispatched := dispatched + 1;
    endif;
    if clear_any then
      table[clear_entry].valid := false;
    endif;

    -- pipeline moves: a held header stays in stage 2 and is looked up again
    if allocate.full & allocate.hit then
      allocate.hit := match(allocate.key) | free_entries() = 0;
    elsif lookup.full then
      allocate.full := true;
      allocate.key := lookup.key;
      allocate.hit := stage1_hit;
      lookup.full := false;
    else
      allocate.full := false;
    endif;
    if arrive & !lookup.full then
      lookup.full := true;
      lookup.key := new_key;
      sent := sent + 1;
    endif;
  endrule;
endruleset;

rule "run complete"
  sent = HEADERS & dispatched = HEADERS & !lookup.full & !allocate.full
==>
endrule;

startstate
  for e : entry_id do
    table[e].valid := false;
    table[e].key := 0;
  endfor;
  lookup.full := false;
  lookup.key := 0;
  lookup.hit := false;
  allocate.full := false;
  allocate.key := 0;
  allocate.hit := false;
  sent := 0;
  dispatched := 0;
endstartstate;

invariant "no two in-flight entries with one key"
  forall e : entry_id do
    forall f : entry_id do
      !(e != f & table[e].valid & table[f].valid & table[e].key = table[f].key)
    endforall
  endforall;

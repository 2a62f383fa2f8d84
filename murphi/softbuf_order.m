-- Ordering of soft-buffer accesses: in-flight holds, page-list changes, AXI read and write channels

const
  PACKETS : 3;                -- packets in one run, each a code block or a configuration write
  BEATS : 2;                  -- beats of one code block
  HOLD_SAME_BLOCK : true;     -- a code block waits while its (ue, cb) is in flight
  HOLD_FIRST : true;          -- the same hold for first transmissions, which read no prior
  HOLD_CONFIG : true;         -- a configuration write waits while its UE is in flight
  DROP_CACHE : true;          -- a configuration write drops the UE's cached page list

type
  packet_id : 0..PACKETS-1;
  packet_count : 0..PACKETS;
  beat_id : 0..BEATS-1;
  beat_count : 0..BEATS;
  list_id : 0..1;             -- page list 0 before a configuration write, 1 after it
  writer : 0..PACKETS;        -- the code block whose data a beat holds; PACKETS means the page's initial data
  packet_kind : enum { EMPTY, CODE_BLOCK, CONFIG };
  block_state : enum { QUEUED, WALK, PREFETCH, WRITE_BACK, CLEARED };

  block_rec : record
    kind : packet_kind;
    first : boolean;
    state : block_state;
    list : list_id;           -- page list used
    reads_issued : beat_count;
    reads_served : beat_count;
    writes_issued : beat_count;
    writes_acked : beat_count;
  end;

  read_rec : record
    owner : packet_id;
    beat : beat_id;
    served : boolean;
    value : writer;
  end;

  write_rec : record
    owner : packet_id;
    beat : beat_id;
    applied : boolean;
  end;

var
  packets : array [packet_id] of block_rec;
  arrived : packet_count;     -- packets that the demapper has sent
  head : packet_count;        -- next packet for the dispatcher
  context_list : list_id;     -- page list of the UE's context
  config_seen : boolean;
  old_pages_reused : boolean; -- the old page belongs to another UE once the configuration reply has left
  cache_valid : boolean;
  cache_list : list_id;
  pages : array [list_id] of array [beat_id] of writer;
  reads : array [0..PACKETS*BEATS-1] of read_rec;
  read_count : 0..PACKETS*BEATS;
  read_head : 0..PACKETS*BEATS;
  writes : array [0..PACKETS*BEATS-1] of write_rec;
  write_count : 0..PACKETS*BEATS;
  write_applied : 0..PACKETS*BEATS;
  write_acked : 0..PACKETS*BEATS;

-- LOOKUPS

function in_flight_block(p : packet_id) : boolean;
begin
  return packets[p].kind = CODE_BLOCK & packets[p].state != QUEUED & packets[p].state != CLEARED;
end;

function block_held(p : packet_id) : boolean;
begin
  for q : packet_id do
    if q < p & in_flight_block(q) then
      return true;
    endif;
  endfor;
  return false;
end;

-- The data that a read of block p should see: the newest earlier block on the same page list
function expected_prior(p : packet_id) : writer;
var newest : writer;
begin
  newest := PACKETS;
  for q : packet_id do
    if q < p & packets[q].kind = CODE_BLOCK & packets[q].list = packets[p].list then
      newest := q;
    endif;
  endfor;
  return newest;
end;

function expected_list(p : packet_id) : list_id;
begin
  for q : packet_id do
    if q < p & packets[q].kind = CONFIG then
      return 1;
    endif;
  endfor;
  return 0;
end;

function newest_on_list(l : list_id) : writer;
var newest : writer;
begin
  newest := PACKETS;
  for q : packet_id do
    if packets[q].kind = CODE_BLOCK & packets[q].list = l then
      newest := q;
    endif;
  endfor;
  return newest;
end;

function all_done() : boolean;
begin
  if arrived < PACKETS | head < PACKETS then
    return false;
  endif;
  for p : packet_id do
    if packets[p].kind = CODE_BLOCK & packets[p].state != CLEARED then
      return false;
    endif;
  endfor;
  return write_acked = write_count & read_head = read_count;
end;

-- DEMAPPER

ruleset first : boolean do
  rule "code block arrives"
    arrived < PACKETS
  ==>
    packets[arrived].kind := CODE_BLOCK;
    packets[arrived].first := first;
    packets[arrived].state := QUEUED;
    arrived := arrived + 1;
  endrule;
endruleset;

rule "configuration write arrives"
  arrived < PACKETS & !config_seen
==>
  packets[arrived].kind := CONFIG;
  config_seen := true;
  arrived := arrived + 1;
endrule;

-- DISPATCHER

rule "dispatch code block"
  head < arrived & packets[head].kind = CODE_BLOCK &
  (!HOLD_SAME_BLOCK | (packets[head].first & !HOLD_FIRST) | !block_held(head))
==>
  packets[head].list := context_list;
  if cache_valid then
    packets[head].list := cache_list;
  endif;
  packets[head].state := WALK;
  head := head + 1;
endrule;

rule "apply configuration write"
  head < arrived & packets[head].kind = CONFIG &
  (!HOLD_CONFIG | !block_held(head))
==>
  context_list := 1;
  if DROP_CACHE then
    cache_valid := false;
  endif;
  head := head + 1;
endrule;

rule "configuration reply leaves, old pages reused"
  context_list = 1 & !old_pages_reused
==>
  old_pages_reused := true;
endrule;

-- ENGINE

ruleset p : packet_id do
  rule "page walk ends"
    packets[p].kind = CODE_BLOCK & packets[p].state = WALK
  ==>
    cache_valid := true;
    cache_list := packets[p].list;
    if packets[p].first then
      packets[p].state := WRITE_BACK;
    else
      packets[p].state := PREFETCH;
    endif;
  endrule;

  rule "issue prior read"
    packets[p].kind = CODE_BLOCK & packets[p].state = PREFETCH & packets[p].reads_issued < BEATS
  ==>
    reads[read_count].owner := p;
    reads[read_count].beat := packets[p].reads_issued;
    reads[read_count].served := false;
    read_count := read_count + 1;
    packets[p].reads_issued := packets[p].reads_issued + 1;
  endrule;

  rule "prior complete, combine"
    packets[p].kind = CODE_BLOCK & packets[p].state = PREFETCH & packets[p].reads_served = BEATS
  ==>
    packets[p].state := WRITE_BACK;
  endrule;

  rule "issue write-back beat"
    packets[p].kind = CODE_BLOCK & packets[p].state = WRITE_BACK & packets[p].writes_issued < BEATS
  ==>
    writes[write_count].owner := p;
    writes[write_count].beat := packets[p].writes_issued;
    writes[write_count].applied := false;
    write_count := write_count + 1;
    packets[p].writes_issued := packets[p].writes_issued + 1;
  endrule;

  rule "last B clears the entry"
    packets[p].kind = CODE_BLOCK & packets[p].state = WRITE_BACK & packets[p].writes_acked = BEATS
  ==>
    packets[p].state := CLEARED;
  endrule;
endruleset;

-- MEMORY: reads in order among reads, writes in order among writes, the two channels independent

ruleset r : 0..PACKETS*BEATS-1 do
  rule "memory serves a read"
    r < read_count & !reads[r].served & (r = 0 | reads[r-1].served)
  ==>
    reads[r].served := true;
    reads[r].value := pages[packets[reads[r].owner].list][reads[r].beat];
  endrule;
endruleset;

rule "R beat returns"
  read_head < read_count & reads[read_head].served
==>
  assert reads[read_head].value = expected_prior(reads[read_head].owner) "prior read sees stale or newer data";
  packets[reads[read_head].owner].reads_served := packets[reads[read_head].owner].reads_served + 1;
  read_head := read_head + 1;
endrule;

rule "memory applies a write"
  write_applied < write_count
==>
  assert !(old_pages_reused & packets[writes[write_applied].owner].list = 0) "write to a page owned by another UE";
  pages[packets[writes[write_applied].owner].list][writes[write_applied].beat] := writes[write_applied].owner;
  writes[write_applied].applied := true;
  write_applied := write_applied + 1;
endrule;

rule "B response returns"
  write_acked < write_applied
==>
  packets[writes[write_acked].owner].writes_acked := packets[writes[write_acked].owner].writes_acked + 1;
  write_acked := write_acked + 1;
endrule;

rule "run complete"
  all_done()
==>
  for l : list_id do
    for b : beat_id do
      assert pages[l][b] = newest_on_list(l) "final page does not hold the newest code block";
    endfor;
  endfor;
endrule;

-- START

startstate
  for p : packet_id do
    packets[p].kind := EMPTY;
    packets[p].first := false;
    packets[p].state := QUEUED;
    packets[p].list := 0;
    packets[p].reads_issued := 0;
    packets[p].reads_served := 0;
    packets[p].writes_issued := 0;
    packets[p].writes_acked := 0;
  endfor;
  for r : 0..PACKETS*BEATS-1 do
    reads[r].owner := 0;
    reads[r].beat := 0;
    reads[r].served := false;
    reads[r].value := PACKETS;
    writes[r].owner := 0;
    writes[r].beat := 0;
    writes[r].applied := false;
  endfor;
  for l : list_id do
    for b : beat_id do
      pages[l][b] := PACKETS;
    endfor;
  endfor;
  arrived := 0;
  head := 0;
  context_list := 0;
  config_seen := false;
  old_pages_reused := false;
  cache_valid := false;
  cache_list := 0;
  read_count := 0;
  read_head := 0;
  write_count := 0;
  write_applied := 0;
  write_acked := 0;
endstartstate;

-- PROPERTIES

invariant "blocks use the page list of their place in packet order"
  forall p : packet_id do
    (packets[p].kind = CODE_BLOCK & packets[p].state != QUEUED) -> packets[p].list = expected_list(p)
  endforall;

invariant "one block at most in flight per (ue, cb)"
  (HOLD_SAME_BLOCK & HOLD_FIRST) ->
    forall p : packet_id do
      forall q : packet_id do
        !(p != q & in_flight_block(p) & in_flight_block(q))
      endforall
    endforall;

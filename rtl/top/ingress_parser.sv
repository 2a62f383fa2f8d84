// Ingress header checks, which drop illegal packets and cut tails.
module ingress_parser
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_in_valid,
  output logic         core_in_ready,
  input  logic [511:0] core_in_data,
  input  logic         core_in_first,
  input  logic         core_in_last,
  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [511:0] pk_data,
  output logic         pk_header,
  output logic         pk_last,
  output logic [3:0]   pk_kind,
  output logic         header_error,
  output logic         length_error
);

  header_t     header;
  logic        accept;
  logic        in_packet;              // a packet or a cut tail is being taken
  logic        dropping;               // the rest of that packet is dropped
  logic        at_start;
  logic        pass;
  logic        code_block;
  logic        config_type;
  logic        ue_legal;
  logic        qm_legal;
  logic        zc_legal;
  logic        ncb_legal;
  logic        filler_legal;
  logic        span_legal;
  logic        e_range_legal;
  logic        e_multiple;
  logic        e_multiple_of_3;
  logic [7:0][1:0] e_digit_residue;
  logic [3:0][1:0] e_pair_residue;
  logic [1:0][1:0] e_quad_residue;
  logic [17:0] filler_end;
  logic [17:0] span_end;
  logic [17:0] span_limit;
  logic        block_legal;
  logic        config_legal;
  logic        header_legal;

  assign header = core_in_data[127:0];
  assign accept = core_in_valid && core_in_ready;
  assign at_start = !in_packet;

  // TYPE AND FIELD RANGES
  assign code_block = header.kind == TYPE_CODE_BLOCK;
  assign config_type = header.kind inside {TYPE_CFG_WRITE, TYPE_CFG_READ, TYPE_FLUSH};
  assign ue_legal = header.ue < 8'(UES);
  assign qm_legal = header.qm inside {4'd1, 4'd2, 4'd4, 4'd6, 4'd8};
  assign zc_legal = header.zc != '0 && header.zc <= 16'(ZC_MAX);
  assign ncb_legal = header.ncb >= 16'(NCB_MIN) && header.ncb <= 16'(NCB_MAX);
  assign e_range_legal = header.e != '0 && header.e[31:17] == '0;

  // FILLER AND SPAN
  // k - 2*zc + 64 <= ncb is tested as k + 64 <= ncb + 2*zc, so nothing wraps.
  assign filler_end = {1'b0, header.zc, 1'b0} + {2'b0, header.f};
  assign span_end = {2'b0, header.k} + 18'd64;
  assign span_limit = {1'b0, header.zc, 1'b0} + {2'b0, header.ncb};
  assign filler_legal = filler_end <= {2'b0, header.k};
  assign span_legal = span_end <= span_limit;

  // E A MULTIPLE OF QM
  // e mod 3 from its base-4 digits, because 4 mod 3 is 1, as a tree of
  // residues: a chain of adders over the digits missed the cycle by 46 ps.
  function automatic logic [1:0] residue_sum(input logic [1:0] a, input logic [1:0] b);
    case ({a, b})
      4'b00_00, 4'b01_10, 4'b10_01: residue_sum = 2'd0;
      4'b00_01, 4'b01_00, 4'b10_10: residue_sum = 2'd1;
      default: residue_sum = 2'd2;
    endcase
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      e_digit_residue[i] = header.e[2*i+:2] == 2'd3 ? 2'd0 : header.e[2*i+:2];
    end
    for (int i = 0; i < 4; i++) begin
      e_pair_residue[i] = residue_sum(e_digit_residue[2*i], e_digit_residue[2*i+1]);
    end
    e_quad_residue[0] = residue_sum(e_pair_residue[0], e_pair_residue[1]);
    e_quad_residue[1] = residue_sum(e_pair_residue[2], residue_sum(e_pair_residue[3], {1'b0, header.e[16]}));
  end

  assign e_multiple_of_3 = residue_sum(e_quad_residue[0], e_quad_residue[1]) == 2'd0;

  always_comb begin
    case (header.qm)
      4'd2: e_multiple = !header.e[0];
      4'd4: e_multiple = header.e[1:0] == '0;
      4'd6: e_multiple = !header.e[0] && e_multiple_of_3;
      4'd8: e_multiple = header.e[2:0] == '0;
      default: e_multiple = 1'b1;
    endcase
  end

  // LEGAL HEADERS
  assign block_legal = code_block
                    && header.status == '0
                    && ue_legal
                    && qm_legal
                    && zc_legal
                    && ncb_legal
                    && filler_legal
                    && span_legal
                    && e_range_legal
                    && e_multiple;
  assign config_legal = config_type && (header.kind == TYPE_FLUSH || ue_legal);
  assign header_legal = block_legal || config_legal;

  // PACKET STATE
  // A beat without ingress_first where a packet should start begins a cut tail.
  // A configuration packet keeps its header and drops the beats after it.
  assign pass = at_start ? core_in_first && header_legal : !dropping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
      header_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      header_error <= accept && at_start && !(core_in_first && header_legal);
      length_error <= accept && at_start && core_in_first && config_legal && !core_in_last;
      if (accept) begin
        in_packet <= !core_in_last;
        if (at_start) begin
          dropping <= !(core_in_first && block_legal);
        end
      end
    end
  end

  // OUTPUT BUFFER
  // A two-entry skid buffer with a registered ready, whose payload registers are clock gated:
  // pk_ready is decided late in the cycle by the dispatcher and the column links, and this way it
  // reaches one gate instead of the load enables of 518 registers.
  logic         out_push;
  logic         out_advance;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [517:0] in_payload;
  logic [517:0] skid_payload;
  logic [517:0] out_payload;
  logic         skid_clk;
  logic         out_clk;

  assign in_payload = {at_start ? header.kind : TYPE_CODE_BLOCK,
                       core_in_last || (at_start && !code_block),
                       at_start,
                       core_in_data};
  assign out_push = core_in_valid && pass && core_in_ready;
  assign out_advance = !pk_valid || pk_ready;
  assign skid_valid_next = !out_advance && (skid_valid || out_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      skid_valid <= 1'b0;
      core_in_ready <= 1'b0;
    end else begin
      if (out_advance) begin
        pk_valid <= skid_valid || out_push;
      end
      skid_valid <= skid_valid_next;
      core_in_ready <= !skid_valid_next;
    end
  end

  // SKID ENTRY
  // Loaded in every cycle that it is empty, so only registers drive its gate.
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!skid_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_payload <= in_payload;
  end

  // OUTPUT ENTRY
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (out_advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload <= skid_valid ? skid_payload : in_payload;
  end

  assign {pk_kind, pk_last, pk_header, pk_data} = out_payload;

endmodule

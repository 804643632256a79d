module read_rule_top;
  timeunit 1ns;
  timeprecision 1ps;

  garret_npd_tb tb ();

  // +poison_seed=N with N above 0 poisons every macro output that is not a
  // fresh read, and +stale_unknown requires release 1.2's unknown output there
  longint unsigned seed = 0;
  bit stale_unknown = 1'b0;

  initial begin
    void'($value$plusargs("poison_seed=%d", seed));
    stale_unknown = $test$plusargs("stale_unknown");
  end

  int cycle = 0;
  int noc_edge = 0;
  int lines = 0;

  always @(posedge tb.clk_core) cycle <= cycle + 1;

  function automatic longint unsigned mix(longint unsigned value);
    value += 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [255:0] poison_word(int macro);
    longint unsigned key = mix(seed ^ mix(longint'(macro) << 32 | longint'(cycle)));
    return {mix(key + 3), mix(key + 2), mix(key + 1), mix(key)};
  endfunction

  // Accesses are traced and the output checked on the rising edge. The output
  // is forced on the falling edge, so that no register that samples it on the
  // rising edge can race the force. Enables are counted in the cycles out of
  // the core reset.
  `define READ_RULE_MACRO(index, path, width) \
    if (1) begin : g_macro_``index \
      bit fresh = 1'b0; \
      logic [7:0] read_addr; \
      logic [width-1:0] word; \
      int enabled = 0; \
      int active = 0; \
      \
      always @(posedge tb.dut.path.clk) begin \
        if (fresh && $sampled(tb.dut.path.rdata) !== tb.dut.path.u_mem.mem[read_addr]) \
          $error("read rule: %s output at cycle %0d is %h, not row %h as read", `"path`", $sampled(cycle), \
                 $sampled(tb.dut.path.rdata), read_addr); \
        if (!fresh && stale_unknown && $sampled(tb.dut.path.rdata) !== 'x) \
          $error("read rule: %s output at cycle %0d is %h after an edge without a read, not unknown", `"path`", \
                 $sampled(cycle), $sampled(tb.dut.path.rdata)); \
        \
        if ($sampled(tb.dut.rst_core) === 1'b0) begin \
          active++; \
          if ($sampled(tb.dut.path.ce) === 1'b1) enabled++; \
        end \
        \
        fresh = $sampled(tb.dut.path.ce) === 1'b1 && $sampled(tb.dut.path.we) === 1'b0; \
        read_addr = $sampled(tb.dut.path.addr); \
        if (fresh) begin \
          $display("TRACE %0d %s read %h", $sampled(cycle), `"path`", read_addr); \
          lines++; \
        end else if ($sampled(tb.dut.path.ce) !== 1'b0) begin \
          $display("TRACE %0d %s ce %b we %b %h %h", $sampled(cycle), `"path`", $sampled(tb.dut.path.ce), \
                   $sampled(tb.dut.path.we), $sampled(tb.dut.path.addr), $sampled(tb.dut.path.wdata)); \
          lines++; \
        end \
      end \
      \
      always @(negedge tb.dut.path.clk) begin \
        if (seed != 0) begin \
          if (fresh) begin \
            release tb.dut.path.rdata; \
          end else begin \
            word = width'(poison_word(index)); \
            force tb.dut.path.rdata = word; \
          end \
        end \
      end \
      \
      final $display("ENABLE %s %0d of %0d cycles", `"path`", enabled, active); \
    end

`ifdef MERGED_HISTORY
  `READ_RULE_MACRO(0, u_hist.u_bank0, 256)
  `READ_RULE_MACRO(1, u_hist.u_bank1, 256)
  `READ_RULE_MACRO(2, u_hist.u_bank2, 256)
  `READ_RULE_MACRO(3, u_hist.u_bank3, 256)
`else
  `READ_RULE_MACRO(0, u_hist_l0.u_bank0, 128)
  `READ_RULE_MACRO(1, u_hist_l0.u_bank1, 128)
  `READ_RULE_MACRO(2, u_hist_l0.u_bank2, 128)
  `READ_RULE_MACRO(3, u_hist_l0.u_bank3, 128)
  `READ_RULE_MACRO(4, u_hist_l1.u_bank0, 128)
  `READ_RULE_MACRO(5, u_hist_l1.u_bank1, 128)
  `READ_RULE_MACRO(6, u_hist_l1.u_bank2, 128)
  `READ_RULE_MACRO(7, u_hist_l1.u_bank3, 128)
`endif
  `READ_RULE_MACRO(8, u_norm.u_acc_b0_p0, 32)
  `READ_RULE_MACRO(9, u_norm.u_acc_b0_p1, 32)
  `READ_RULE_MACRO(10, u_norm.u_acc_b1_p0, 32)
  `READ_RULE_MACRO(11, u_norm.u_acc_b1_p1, 32)

  // the report port as the bench samples it
  always @(negedge tb.clk_noc) begin
    noc_edge++;
    if (tb.rpt_valid !== 1'b0) begin
      $display("TRACE %0d port %0d %b %h", $sampled(cycle), noc_edge, tb.rpt_valid, tb.rpt_data);
      lines++;
    end
  end

  final $display("TRACE END %0d lines, poison seed %0d", lines, seed);

endmodule

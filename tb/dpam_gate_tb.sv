// Clock gates of the chains, loader and capture, watched around dpam_tb
`timescale 1ns/1ps

package dpam_gate_log;

  // Gates of one chain
  localparam int ENTRY = 0;
  localparam int BUSY = 1;
  localparam int WRITE = 2;
  localparam int POINTER = 3;
  localparam int LANE_GATES = 17;
  localparam int GATES = 4 + 2 * LANE_GATES;

  // Gates of the top, kept as a fifth unit
  localparam int TOP = 4;
  localparam int LOADER = 0;
  localparam int CAPTURE = 1;

  // Bank gate of lane l, then its ranks 2 to 17
  function automatic int bank_gate(int l);
    return 4 + LANE_GATES * l;
  endfunction

  function automatic int rank_gate(int l, int k);
    return bank_gate(l) + k - 1;
  endfunction

  bit rose [5][GATES];
  int seen [5][GATES];
  int strays = 0;

  function automatic int find(string path, string text);
    for (int k = 0; k + text.len() <= path.len(); k++)
      if (path.substr(k, k + text.len() - 1) == text) return k;
    return -1;
  endfunction

endpackage

// Bound into every ICG. The flattened netlists of the mutant runs keep the
// gate instances under their RTL paths, but no net name, so each gate is
// told apart by its own path.
module dpam_gate_watch (input wire GCLK);
  import dpam_gate_log::*;

  int unit = -1;
  int gate = -1;

  initial begin
    string path;
    int at, lane, rank;
    path = $sformatf("%m");
    if (find(path, "u_loader.") >= 0) begin
      unit = TOP;
      gate = LOADER;
    end else if (find(path, "u_capture.") >= 0) begin
      unit = TOP;
      gate = CAPTURE;
    end else if ((at = find(path, "u_chain")) >= 0) begin
      unit = path.substr(at + 7, at + 7).atoi();
      lane = (find(path, "u_lane1.") >= 0) ? 1 : 0;
      if (find(path, "u_entry_gate.") >= 0) gate = ENTRY;
      else if (find(path, "u_busy_gate.") >= 0) gate = BUSY;
      else if (find(path, "u_write_gate.") >= 0) gate = WRITE;
      else if (find(path, "u_pointer_gate.") >= 0) gate = POINTER;
      else if (find(path, "u_bank_gate.") >= 0) gate = bank_gate(lane);
      else if ((at = find(path, "g_rank[")) >= 0) begin
        rank = path.substr(at + 7, path.len() - 1).atoi();
        if (rank >= 2 && rank <= 17) gate = rank_gate(lane, rank);
      end
    end
    if (unit < 0 || unit > TOP || gate < 0) begin
      $display("ERROR gate watch: no rule for the clock gate %s", path);
      strays++;
      unit = -1;
    end else seen[unit][gate]++;
  end

  always @(posedge GCLK) if (unit >= 0) rose[unit][gate] = 1'b1;

endmodule

// The rules read the run state, copies and captures from dpam_tb's own
// model, so they follow whichever run is chosen.
module dpam_gate_tb;
  import dpam_gate_log::*;

  dpam_tb bench ();

  bind ICGx1_ASAP7_75t_R dpam_gate_watch watch (.GCLK(GCLK));

  // The drain is 20 cycles after run falls. Reset-in-flight ends four
  // cycles after rst_n rises, after the two synchronizer stages, the top's
  // stage and the partition's own. Copies, window accesses and captures are
  // seen only from the port side, so their zones get 16 cycles of margin.
  localparam int DRAIN = 20;
  localparam int RESET_TAIL = 4;
  localparam int RESET_LEAVE = 16;
  localparam int LATENCY_END = 18;
  localparam int MARGIN = 16;
  localparam byte M_STOP = 0;

  int copy_seen [4] = '{-1000, -1000, -1000, -1000};
  int staging_seen = -1000;
  int capture_seen = -1000;
  bit counted = 1'b0;

  function automatic bit write_open();
    return bench.s_axi_awvalid || bench.s_axi_wvalid || bench.wr_aw || bench.wr_w || bench.wr_pend;
  endfunction

  function automatic bit read_open();
    return bench.s_axi_arvalid || bench.rd_pend;
  endfunction

  // Pair offered to a chain that could take it, between lo and hi cycles back
  function automatic bit offered(int n, int c, int lo, int hi);
    int slot;
    for (int t = c - hi; t <= c - lo; t++) begin
      slot = t & 63;
      if (bench.hist_valid[n][slot] && bench.hist_mode[n][slot] != M_STOP) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit reset_near(int c, int tail);
    return !bench.rst_n || (bench.rst_rise >= 0 && c <= bench.rst_rise + tail);
  endfunction

  // Chain stopped and drained, no copy near and no reset near
  function automatic bit entry_off(int n, int c);
    return !reset_near(c, RESET_LEAVE + 4) && bench.mode[n] == M_STOP && !bench.firm_pending[n]
           && c >= bench.mode_since[n] + DRAIN + 4 && c > copy_seen[n] + MARGIN;
  endfunction

  function automatic void stray(int n, string gate, string rule);
    if (n == TOP) bench.fail($sformatf("%s clock ran while %s", gate, rule));
    else bench.fail($sformatf("chain %0d: %s clock ran while %s", n, gate, rule));
  endfunction

  // Every gate must be found once
  function automatic void count_gates();
    int missing;
    missing = 0;
    for (int u = 0; u <= TOP; u++)
      for (int g = 0; g < GATES; g++)
        if ((u < TOP || g <= CAPTURE) && seen[u][g] != 1) missing++;
    if (missing != 0 || strays != 0)
      bench.fail($sformatf("gate watch: %0d gates not found exactly once, %0d gates without a rule", missing, strays));
  endfunction

  // Zones in which a gate may open
  function automatic void update_zones(int c);
    if (write_open() && bench.s_axi_awaddr[15:2] == 14'd3)
      for (int n = 0; n < 4; n++) if (bench.s_axi_wdata[n]) copy_seen[n] = c;
    for (int n = 0; n < 4; n++) if (bench.copy_busy && bench.copy_targets[n]) copy_seen[n] = c;
    if ((write_open() && bench.s_axi_awaddr[15:12] == 4'h4) || (read_open() && bench.s_axi_araddr[15:12] == 4'h4)) staging_seen = c;
    if ((write_open() && bench.s_axi_awaddr[15:2] == 14'd4) || (read_open() && bench.s_axi_araddr[15:14] == 2'b10) || bench.cap_active)
      capture_seen = c;
  endfunction

  function automatic void check_chain(int n, int c);
    bit tail, copy;
    tail = reset_near(c, RESET_TAIL);
    copy = c <= copy_seen[n] + MARGIN;
    if (rose[n][ENTRY] && entry_off(n, c)) stray(n, "entry", "the chain was stopped and drained");
    if (rose[n][BUSY] && !tail && !copy && !offered(n, c, 2, LATENCY_END))
      stray(n, "busy", "no pair, table write or reset was in flight");
    if (rose[n][WRITE] && !tail && !copy) stray(n, "table write", "no copy was running");
    if (rose[n][POINTER] && !tail && !offered(n, c, 12, 12)) stray(n, "pointer", "rank 11 held no pair");
    for (int l = 0; l < 2; l++) begin
      if (rose[n][bank_gate(l)] && !tail && !copy && !offered(n, c, 3, 3))
        stray(n, $sformatf("lane %0d bank", l), "no read or table write was due");
      for (int k = 2; k <= 17; k++)
        if (rose[n][rank_gate(l, k)] && !tail && !(copy && k == 2) && !offered(n, c, k, k))
          stray(n, $sformatf("lane %0d rank %0d", l, k), $sformatf("rank %0d held no pair", k - 1));
    end
  endfunction

  function automatic void check_top(int c);
    bit reset, copy;
    reset = reset_near(c, RESET_LEAVE + 4);
    copy = 1'b0;
    for (int n = 0; n < 4; n++) copy |= c <= copy_seen[n] + MARGIN;
    if (rose[TOP][LOADER] && !reset && !copy && c > staging_seen + MARGIN)
      stray(TOP, "loader", "no copy or staging access was running");
    if (rose[TOP][CAPTURE] && !reset && c > capture_seen + MARGIN && entry_off(int'(bench.cap_select), c))
      stray(TOP, "capture", "no capture or capture access was running and the selected chain was stopped");
  endfunction

  always @(negedge bench.clk) begin
    int c;
    c = bench.cyc;
    if (!counted && c >= 2) begin
      counted = 1'b1;
      count_gates();
    end
    update_zones(c);
    for (int n = 0; n < 4; n++) check_chain(n, c);
    check_top(c);
    for (int u = 0; u <= TOP; u++)
      for (int g = 0; g < GATES; g++) rose[u][g] = 1'b0;
  end

endmodule

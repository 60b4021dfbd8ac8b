// Self-checking top-level testbench of dpam_top
`timescale 1ns/1ps

module dpam_tb;

  // Limits of the interface specification. A drain ends DRAIN_LIMIT cycles after the CTRL response, so a CTRL
  // write is in effect TAKE_EFFECT cycles after it. The bench holds a start to the same bound.
  localparam int LATENCY = 17;
  localparam int DRAIN_LIMIT = 24;
  localparam int TAKE_EFFECT = DRAIN_LIMIT - LATENCY;
  localparam int RESET_LEAVE = 16;
  localparam int IRQ_FOLLOW = 8;
  localparam int ENTRIES = 1024;

  // Bench margins where the specification gives no number: how long rst_n takes to close the clk domain, the
  // length of a copy (256 words at one a cycle, about 260 cycles) and how soon an armed capture records
  localparam int RESET_SEEN = 10;
  localparam int AXI_RESET_SEEN = 3;
  localparam int COPY_MIN = 250;
  localparam int COPY_MAX = 400;
  localparam int CAPTURE_START = 24;
  localparam int AXI_WAIT = 64;

  // Register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_COPY = 16'h000C;
  localparam logic [15:0] A_CAP_CTRL = 16'h0010;
  localparam logic [15:0] A_CAP_STATUS = 16'h0014;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] A_STAGING = 16'h4000;
  localparam logic [15:0] A_CAPTURE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4450_4D31;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int R_NONE = 0;
  localparam int R_ID = 1;
  localparam int R_CTRL = 2;
  localparam int R_STATUS = 3;
  localparam int R_COPY = 4;
  localparam int R_CAP_CTRL = 5;
  localparam int R_CAP_STATUS = 6;
  localparam int R_IRQ_STATUS = 7;
  localparam int R_IRQ_ENABLE = 8;
  localparam int R_STAGING = 9;
  localparam int R_CAPTURE = 10;

  // Acceptance expected of a sample, fixed when it is offered
  localparam byte M_STOP = 0;
  localparam byte M_RUN = 1;
  localparam byte M_STARTING = 2;
  localparam byte M_STOPPING = 3;

  // Sample sources
  localparam byte G_OFF = 0;
  localparam byte G_RANDOM = 1;
  localparam byte G_REGION = 2;
  localparam byte G_QUEUE = 3;

  // Interrupt expectation holds
  localparam int F_WRITE = 1;
  localparam int F_EVENT = 2;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] dfe_valid = '0;
  logic [191:0] dfe_sample = '0;
  wire [3:0] pa_valid;
  wire [1167:0] pa_code;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  dpam_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .dfe_valid(dfe_valid),
    .dfe_sample(dfe_sample),
    .pa_valid(pa_valid),
    .pa_code(pa_code),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "";
  int seed = 1;
  real period_ns = 0.8888;
  int cyc = 0;
  real edge_ns = 0.0;
  int watchdog = 40000;

  // +release=1.0 holds the bench to the 1.0 top, whose CAP_CTRL has no DECIMATE field
  string release_name = "1.1";
  bit has_decimate = 1'b1;

  int errors = 0;
  int fail_cyc = 0;
  bit finished = 1'b0;
  event stepped;

  // Clocks: axi_clk rises on every second clk rising edge
  initial begin : clocks
    longint edge_count;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    edge_count = 0;
    forever begin
      edge_count++;
      #(edge_count * period_ns / 2.0 - $realtime);
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  always @(posedge clk) begin
    cyc = cyc + 1;
    edge_ns = $realtime;
  end

  // Errors and end of run
  function automatic void fail(string message);
    if (errors < 12) $display("ERROR cycle %0d (%0.3f ns): %s", cyc, $realtime, message);
    if (errors == 0) fail_cyc = cyc;
    errors++;
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cyc);
    if (errors != 0) $display("BENCH FAIL: %0d errors in test %s, the first in cycle %0d", errors, test_name, fail_cyc);
    else $display("BENCH PASS");
    $finish;
  endfunction

  // Random numbers
  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [47:0] rnd48();
    return {rnd(), rnd()};
  endfunction

  // Staging grid and correction tables, with the points that are known
  logic [31:0] stg [1024];
  bit stg_known [1024];
  logic [31:0] tbl [4][1024];
  bit tbl_known [4][1024];
  logic [31:0] sq_words [1024];

  initial begin
    for (int p = 0; p < 1024; p++) begin
      stg[p] = '0;
      stg_known[p] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        tbl[n][p] = '0;
        tbl_known[n][p] = 1'b0;
      end
    end
  end

  // Reference mapping
  function automatic int point_i(int n, int p);
    return int'($signed(tbl[n][p][15:0]));
  endfunction

  function automatic int point_q(int n, int p);
    return int'($signed(tbl[n][p][31:16]));
  endfunction

  function automatic int step_of(int a, int b, int f);
    return a + (((b - a) * f) >>> 7);
  endfunction

  function automatic bit corrected(input int n, input logic [11:0] i, input logic [11:0] q, output int vi, output int vq);
    int x, y, fx, fy, x1, y1;
    int p00, p10, p01, p11;
    bit known;
    x = int'({~i[11], i[10:7]});
    y = int'({~q[11], q[10:7]});
    fx = (x == 31) ? 0 : int'(i[6:0]);
    fy = (y == 31) ? 0 : int'(q[6:0]);
    x1 = (x + 1) % 32;
    y1 = (y + 1) % 32;
    p00 = 32 * y + x;
    p10 = 32 * y + x1;
    p01 = 32 * y1 + x;
    p11 = 32 * y1 + x1;
    known = tbl_known[n][p00];
    if (fx != 0) known &= tbl_known[n][p10];
    if (fy != 0) known &= tbl_known[n][p01];
    if (fx != 0 && fy != 0) known &= tbl_known[n][p11];
    vi = step_of(step_of(point_i(n, p00), point_i(n, p10), fx), step_of(point_i(n, p01), point_i(n, p11), fx), fy);
    vq = step_of(step_of(point_q(n, p00), point_q(n, p10), fx), step_of(point_q(n, p01), point_q(n, p11), fx), fy);
    return known;
  endfunction

  function automatic logic [72:0] rail_code(input int v, input int start, output int count);
    logic [72:0] code;
    int magnitude;
    magnitude = (v < 0) ? -v : v;
    if (magnitude > 32767) magnitude = 32767;
    count = magnitude >> 9;
    code = '0;
    code[8:0] = magnitude[8:0];
    for (int k = 0; k < count; k++) code[9 + (start + k) % 63] = 1'b1;
    code[72] = (v < 0);
    return code;
  endfunction

  // Code of one pair; moves the pointers and gives the capture values
  function automatic bit pair_code(input int n, input logic [47:0] sample, inout int ptr_i, inout int ptr_q,
                                   output logic [291:0] code, output logic [63:0] values);
    int vi0, vq0, vi1, vq1, ni0, nq0, ni1, nq1;
    logic [72:0] ri0, rq0, ri1, rq1;
    bit known;
    known = corrected(n, sample[11:0], sample[23:12], vi0, vq0);
    known &= corrected(n, sample[35:24], sample[47:36], vi1, vq1);
    ri0 = rail_code(vi0, ptr_i, ni0);
    rq0 = rail_code(vq0, ptr_q, nq0);
    ri1 = rail_code(vi1, (ptr_i + ni0) % 63, ni1);
    rq1 = rail_code(vq1, (ptr_q + nq0) % 63, nq1);
    ptr_i = (ptr_i + ni0 + ni1) % 63;
    ptr_q = (ptr_q + nq0 + nq1) % 63;
    code = {rq1, ri1, rq0, ri0};
    values = {vq1[15:0], vi1[15:0], vq0[15:0], vi0[15:0]};
    return known;
  endfunction

  // Chain scoreboard state
  bit checking = 1'b0;
  byte mode [4];
  int mode_since [4];
  bit firm_pending [4];
  int firm_at [4];
  byte firm_mode [4];
  int window [4];
  int checked_window [4];
  bit window_refused [4];
  bit window_accepted [4];
  bit hist_valid [4][64];
  logic [47:0] hist_sample [4][64];
  byte hist_mode [4][64];
  int hist_window [4][64];
  int ptr_i [4];
  int ptr_q [4];
  bit ptr_known [4];
  logic [291:0] last_code [4];
  bit hold_known [4];
  bit zero_allowed [4];
  bit quiet = 1'b0;
  int codes [4];
  int first_code [4];
  int last_accept [4];
  int checked_codes = 0;

  typedef struct {
    int step;
    logic [47:0] sample;
    logic [63:0] values;
    bit known;
  } accepted_t;
  accepted_t accepted [4][$];

  // Capture buffer image
  bit kept_known [1024];
  logic [127:0] kept_entry [1024];
  logic [127:0] kept_mask [1024];

  initial for (int e = 0; e < 1024; e++) begin
    kept_known[e] = 1'b0;
    kept_entry[e] = '0;
    kept_mask[e] = '0;
  end

  // Sample sources
  byte gen_mode [4];
  int gen_prob [4];
  logic [47:0] gen_queue [4][$];

  // Reference vectors
  bit vec_on = 1'b0;
  int vec_index [4];
  int vec_count = 0;
  logic [339:0] vec_mem [0:2047];
  logic [31:0] grid_mem [0:1023];

  initial begin
    for (int n = 0; n < 4; n++) begin
      mode[n] = M_STOP;
      mode_since[n] = 0;
      firm_pending[n] = 1'b0;
      firm_at[n] = 0;
      firm_mode[n] = M_STOP;
      window[n] = 0;
      checked_window[n] = 0;
      window_refused[n] = 1'b0;
      window_accepted[n] = 1'b0;
      ptr_i[n] = 0;
      ptr_q[n] = 0;
      ptr_known[n] = 1'b1;
      last_code[n] = '0;
      hold_known[n] = 1'b0;
      zero_allowed[n] = 1'b0;
      codes[n] = 0;
      first_code[n] = -1;
      last_accept[n] = -1000;
      gen_mode[n] = G_OFF;
      gen_prob[n] = 100;
      vec_index[n] = 0;
      for (int k = 0; k < 64; k++) begin
        hist_valid[n][k] = 1'b0;
        hist_sample[n][k] = '0;
        hist_mode[n][k] = M_STOP;
        hist_window[n][k] = 0;
      end
    end
  end

  // Reset bookkeeping
  int rst_fall = 0;
  int rst_rise = -1;
  int axi_rst_rises = 0;
  int axi_drops = 0;
  bit axi_checking = 1'b0;

  function automatic void check_chain(int n);
    int slot;
    bit valid;
    logic [291:0] code, expected;
    logic [63:0] values;
    accepted_t entry;
    bit known;
    slot = (cyc - LATENCY) & 63;
    valid = pa_valid[n];
    code = pa_code[292 * n +: 292];
    if (hist_window[n][slot] != checked_window[n]) begin
      checked_window[n] = hist_window[n][slot];
      window_refused[n] = 1'b0;
      window_accepted[n] = 1'b0;
    end
    if (quiet) begin
      if (valid !== 1'b0) fail($sformatf("chain %0d: pa_valid is %b during or right after a clk reset", n, valid));
      if (code !== '0) fail($sformatf("chain %0d: pa_code is not 0 during or right after a clk reset", n));
      return;
    end
    if (valid === 1'b1) begin
      if (!hist_valid[n][slot]) begin
        fail($sformatf("chain %0d: pa_valid without a valid sample %0d cycles before", n, LATENCY));
        last_code[n] = code;
        hold_known[n] = 1'b1;
        return;
      end
      case (hist_mode[n][slot])
        M_STOP: fail($sformatf("chain %0d: code for a sample offered in cycle %0d to a stopped chain", n, cyc - LATENCY));
        M_STOPPING: if (window_refused[n]) fail($sformatf("chain %0d: sample of cycle %0d accepted after a refused one while stopping", n, cyc - LATENCY));
        M_STARTING: window_accepted[n] = 1'b1;
        default: ;
      endcase
      known = pair_code(n, hist_sample[n][slot], ptr_i[n], ptr_q[n], expected, values);
      if (known && ptr_known[n]) begin
        checked_codes++;
        if (code !== expected)
          fail($sformatf("chain %0d: code of sample %h (cycle %0d) is %h, expected %h (pointers I %0d Q %0d before)",
                         n, hist_sample[n][slot], cyc - LATENCY, code, expected, ptr_i[n], ptr_q[n]));
      end else begin
        ptr_known[n] = 1'b0;
      end
      if (vec_on) begin
        if (vec_index[n] >= vec_count) fail($sformatf("chain %0d: more codes than reference vectors", n));
        else begin
          if (hist_sample[n][slot] !== vec_mem[vec_index[n]][339:292])
            fail($sformatf("chain %0d: accepted pair %0d is %h, the vector file has %h", n, vec_index[n], hist_sample[n][slot], vec_mem[vec_index[n]][339:292]));
          if (code !== vec_mem[vec_index[n]][291:0])
            fail($sformatf("chain %0d: code of vector %0d is %h, the vector file has %h (bench model %s)", n, vec_index[n], code,
                           vec_mem[vec_index[n]][291:0], (expected === vec_mem[vec_index[n]][291:0]) ? "agrees with the file" : "differs from the file"));
        end
        vec_index[n]++;
      end
      entry.step = cyc - LATENCY;
      entry.sample = hist_sample[n][slot];
      entry.values = values;
      entry.known = known;
      accepted[n].push_back(entry);
      codes[n]++;
      last_accept[n] = cyc - LATENCY;
      if (first_code[n] < 0) first_code[n] = cyc;
      last_code[n] = code;
      hold_known[n] = 1'b1;
    end else begin
      if (valid !== 1'b0) fail($sformatf("chain %0d: pa_valid is %b", n, valid));
      if (hist_valid[n][slot]) begin
        case (hist_mode[n][slot])
          M_RUN: fail($sformatf("chain %0d: sample offered in cycle %0d to a running chain has no code", n, cyc - LATENCY));
          M_STOPPING: window_refused[n] = 1'b1;
          M_STARTING: if (window_accepted[n]) fail($sformatf("chain %0d: sample of cycle %0d refused after an accepted one while starting", n, cyc - LATENCY));
          default: ;
        endcase
      end
      if (zero_allowed[n] && code === '0) last_code[n] = '0;
      if (hold_known[n] && code !== last_code[n]) fail($sformatf("chain %0d: pa_code changed without pa_valid", n));
    end
  endfunction

  function automatic logic [47:0] region_sample();
    logic [47:0] s;
    for (int f = 0; f < 4; f++) s[12 * f +: 12] = {2'b10, 10'(rnd())};
    return s;
  endfunction

  function automatic void drive_chain(int n);
    bit valid;
    logic [47:0] s;
    valid = 1'b0;
    s = rnd48();
    case (gen_mode[n])
      G_RANDOM: valid = urange(0, 99) < gen_prob[n];
      G_REGION: if (urange(0, 99) < gen_prob[n]) begin
        valid = 1'b1;
        s = region_sample();
      end
      G_QUEUE: if (gen_queue[n].size() != 0 && urange(0, 99) < gen_prob[n]) begin
        valid = 1'b1;
        s = gen_queue[n].pop_front();
      end
      default: ;
    endcase
    dfe_valid[n] = valid;
    dfe_sample[48 * n +: 48] = s;
    hist_valid[n][cyc & 63] = valid;
    hist_sample[n][cyc & 63] = s;
    hist_mode[n][cyc & 63] = mode[n];
    hist_window[n][cyc & 63] = window[n];
  endfunction

  // Register model
  logic [3:0] ctrl_q = '0;
  bit copy_busy = 1'b0;
  logic [3:0] copy_targets = '0;
  int copy_cyc = 0;
  bit cap_active = 1'b0;
  bit cap_done = 1'b0;
  logic [1:0] cap_select = '0;
  logic [2:0] cap_decimate = '0;
  int cap_chain = 0;
  int cap_shift = 0;
  int cap_first = -1;
  int cap_arm_cyc = 0;
  int cap_arm_resp = 0;
  int cap_stop_cyc = 0;
  int cap_stop_resp = 0;
  int cap_count = 0;
  bit cap_count_known = 1'b1;

  // Interrupt expectation
  logic [1:0] irq_status = 2'b00;
  logic [1:0] irq_enable = 2'b00;
  logic [1:0] irq_pending = 2'b00;
  bit irq_expect = 1'b0;
  int irq_hold = 0;
  int irq_settle = 0;

  function automatic bit event_possible();
    return (irq_pending[0] && cyc >= copy_cyc + COPY_MIN) || (irq_pending[1] && cyc >= cap_arm_cyc + ((ENTRIES - 1) << cap_shift) + 1);
  endfunction

  function automatic void irq_update(int settle);
    bit next;
    next = |(irq_status & irq_enable);
    if (next != irq_expect) irq_settle = settle;
    irq_expect = next;
    if (!next && |(irq_pending & irq_enable & ~irq_status)) irq_hold |= F_EVENT;
    else irq_hold &= ~F_EVENT;
  endfunction

  // AXI monitor: outputs are sampled in the clk cycle before each axi_clk rise
  bit phase_a = 1'b0;
  bit sb_awvalid, sb_awready, sb_wvalid, sb_wready, sb_arvalid, sb_arready;
  bit sb_bvalid, sb_bready, sb_rvalid, sb_rready, sb_rst;
  logic [1:0] sb_bresp, sb_rresp;
  logic [31:0] sb_rdata;
  bit hs_aw, hs_w, hs_ar, hs_b, hs_r;
  logic [1:0] hs_bresp, hs_rresp;
  logic [31:0] hs_rdata;
  bit wr_aw, wr_w, wr_pend, rd_pend;
  int aw_cyc, w_cyc, wr_cyc, ar_cyc, b_first, r_first;
  int responses = 0;

  initial begin
    {sb_awvalid, sb_awready, sb_wvalid, sb_wready, sb_arvalid, sb_arready} = '0;
    {sb_bvalid, sb_bready, sb_rvalid, sb_rready} = '0;
    sb_rst = 1'b1;
    sb_bresp = '0;
    sb_rresp = '0;
    sb_rdata = '0;
    {hs_aw, hs_w, hs_ar, hs_b, hs_r} = '0;
    hs_bresp = '0;
    hs_rresp = '0;
    hs_rdata = '0;
    {wr_aw, wr_w, wr_pend, rd_pend} = '0;
    {aw_cyc, w_cyc, wr_cyc, ar_cyc, b_first, r_first} = '0;
  end

  function automatic bit clk_reset_closed();
    return !rst_n && cyc >= rst_fall + RESET_SEEN;
  endfunction

  function automatic void check_no_ready(string when);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail($sformatf("AWREADY %b WREADY %b ARREADY %b %s", s_axi_awready, s_axi_wready, s_axi_arready, when));
  endfunction

  function automatic void axi_monitor();
    if (!phase_a) begin
      sb_awvalid = s_axi_awvalid;
      sb_awready = s_axi_awready;
      sb_wvalid = s_axi_wvalid;
      sb_wready = s_axi_wready;
      sb_arvalid = s_axi_arvalid;
      sb_arready = s_axi_arready;
      sb_bvalid = s_axi_bvalid;
      sb_bready = s_axi_bready;
      sb_bresp = s_axi_bresp;
      sb_rvalid = s_axi_rvalid;
      sb_rready = s_axi_rready;
      sb_rdata = s_axi_rdata;
      sb_rresp = s_axi_rresp;
      sb_rst = !axi_rst_n;
      if (axi_checking && !axi_rst_n && axi_rst_rises > AXI_RESET_SEEN) check_no_ready("during an axi_clk reset");
      if (axi_checking && clk_reset_closed()) check_no_ready("while the clk domain is in reset");
      return;
    end
    hs_aw = 1'b0;
    hs_w = 1'b0;
    hs_ar = 1'b0;
    hs_b = 1'b0;
    hs_r = 1'b0;

    // Reset of the AXI port
    if (sb_rst) begin
      axi_rst_rises++;
      if (wr_aw || wr_w || wr_pend || rd_pend) axi_drops++;
      wr_aw = 1'b0;
      wr_w = 1'b0;
      wr_pend = 1'b0;
      rd_pend = 1'b0;
      if (axi_checking && axi_rst_rises > AXI_RESET_SEEN) begin
        check_no_ready("during an axi_clk reset");
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("BVALID or RVALID is 1 during an axi_clk reset");
        if (irq !== 1'b0) fail("irq is 1 during an axi_clk reset");
      end
      return;
    end
    if (axi_rst_rises > 0) begin
      axi_rst_rises = 0;
      irq_settle = cyc + IRQ_FOLLOW;
    end
    if (!axi_checking) return;
    if (clk_reset_closed()) check_no_ready("while the clk domain is in reset");

    // Handshakes at this rise
    hs_aw = sb_awvalid && sb_awready;
    hs_w = sb_wvalid && sb_wready;
    hs_ar = sb_arvalid && sb_arready;
    hs_b = sb_bvalid && sb_bready;
    hs_r = sb_rvalid && sb_rready;
    if (hs_b) begin
      hs_bresp = sb_bresp;
      wr_pend = 1'b0;
      wr_aw = 1'b0;
      wr_w = 1'b0;
      responses++;
    end
    if (hs_r) begin
      hs_rdata = sb_rdata;
      hs_rresp = sb_rresp;
      rd_pend = 1'b0;
      responses++;
    end
    if (hs_aw) begin
      if (wr_aw || wr_pend || rd_pend) fail("AW accepted before the last transaction's response was taken");
      wr_aw = 1'b1;
      aw_cyc = cyc;
    end
    if (hs_w) begin
      if (wr_w || wr_pend || rd_pend) fail("W accepted before the last transaction's response was taken");
      wr_w = 1'b1;
      w_cyc = cyc;
    end
    if (wr_aw && wr_w && !wr_pend) begin
      wr_pend = 1'b1;
      wr_cyc = cyc;
    end
    if (hs_ar) begin
      if (rd_pend || wr_pend || wr_aw || wr_w) fail("AR accepted while another transaction is in progress");
      rd_pend = 1'b1;
      ar_cyc = cyc;
    end

    // Responses and their hold
    if (s_axi_bvalid === 1'b1) begin
      if (!wr_pend) fail("BVALID without a write awaiting its response");
      if (sb_bvalid && !hs_b) begin
        if (s_axi_bresp !== sb_bresp) fail("BRESP changed while BVALID waited for BREADY");
      end else b_first = cyc;
    end else begin
      if (s_axi_bvalid !== 1'b0) fail("BVALID is not 0 or 1");
      if (sb_bvalid && !hs_b) fail("BVALID fell before BREADY");
    end
    if (s_axi_rvalid === 1'b1) begin
      if (!rd_pend) fail("RVALID without a read awaiting its data");
      if (sb_rvalid && !hs_r) begin
        if (s_axi_rresp !== sb_rresp || s_axi_rdata !== sb_rdata) fail("RRESP or RDATA changed while RVALID waited for RREADY");
      end else r_first = cyc;
    end else begin
      if (s_axi_rvalid !== 1'b0) fail("RVALID is not 0 or 1");
      if (sb_rvalid && !hs_r) fail("RVALID fell before RREADY");
    end

    // Interrupt pin
    if ((irq_hold & ~F_EVENT) == 0 && !((irq_hold & F_EVENT) != 0 && event_possible()) && cyc >= irq_settle && irq !== irq_expect)
      fail($sformatf("irq is %b, expected %b (IRQ_STATUS %b, IRQ_ENABLE %b)", irq, irq_expect, irq_status, irq_enable));
  endfunction

  // One clk cycle of the bench, at the falling edge. Outputs are checked here, then the samples of the next
  // rising edge are driven. A pair driven in cycle t has its code checked in cycle t + LATENCY.
  function automatic void step_monitor();
    phase_a = axi_clk;
    for (int n = 0; n < 4; n++) begin
      if (firm_pending[n] && cyc >= firm_at[n]) begin
        mode[n] = firm_mode[n];
        mode_since[n] = cyc;
        firm_pending[n] = 1'b0;
      end
    end
    if (!rst_n && cyc == rst_fall + RESET_SEEN) begin
      quiet = 1'b1;
      for (int n = 0; n < 4; n++) begin
        ptr_i[n] = 0;
        ptr_q[n] = 0;
        ptr_known[n] = 1'b1;
        last_code[n] = '0;
        hold_known[n] = 1'b1;
        zero_allowed[n] = 1'b0;
      end
    end
    if (quiet && rst_n && cyc >= rst_rise + LATENCY) quiet = 1'b0;
    if (checking) for (int n = 0; n < 4; n++) check_chain(n);
    axi_monitor();
    for (int n = 0; n < 4; n++) drive_chain(n);
    if (cyc >= watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      finish_run();
    end
    if (errors != 0 && cyc >= fail_cyc + 200) finish_run();
  endfunction

  always @(negedge clk) begin
    step_monitor();
    ->stepped;
  end

  // Program side: every action follows the monitor's step
  task automatic wait_a();
    do @(stepped); while (!phase_a);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_until(int target);
    while (cyc < target) @(stepped);
  endtask

  // AXI master
  int tx_offer = 0;
  int tx_accept = 0;
  int tx_resp = 0;

  function automatic bit in_reset();
    return !rst_n || !axi_rst_n || (rst_rise >= 0 && cyc < rst_rise + RESET_LEAVE + 4);
  endfunction

  task automatic axi_write_body(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int hold, output logic [1:0] resp, output bit done);
    int waited, steps, held, drops;
    bit aw_on, w_on, aw_ok, w_ok;
    done = 1'b0;
    resp = 2'bxx;
    wait_a();
    drops = axi_drops;
    tx_offer = cyc;
    aw_on = (order != 2);
    w_on = (order != 1);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = aw_on;
    s_axi_wvalid = w_on;
    s_axi_bready = (hold == 0);
    aw_ok = 1'b0;
    w_ok = 1'b0;
    waited = 0;
    steps = 0;
    while (!(aw_ok && w_ok)) begin
      wait_a();
      steps++;
      if (!in_reset()) waited++;
      if (axi_drops != drops) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        return;
      end
      if (hs_aw) begin
        aw_ok = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (hs_w) begin
        w_ok = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!aw_on && steps >= 2) begin
        aw_on = 1'b1;
        s_axi_awvalid = 1'b1;
      end
      if (!w_on && steps >= 2) begin
        w_on = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      if (waited > AXI_WAIT) begin
        fail($sformatf("write to %h not accepted within %0d axi_clk cycles", addr, AXI_WAIT));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    tx_accept = wr_cyc;
    held = 0;
    waited = 0;
    while (!hs_b) begin
      if (s_axi_bvalid && !s_axi_bready) begin
        if (held >= hold) s_axi_bready = 1'b1;
        held++;
      end
      wait_a();
      if (!in_reset()) waited++;
      if (axi_drops != drops) begin
        s_axi_bready = 1'b1;
        return;
      end
      if (waited > AXI_WAIT + hold) begin
        fail($sformatf("no write response from %h within %0d axi_clk cycles", addr, AXI_WAIT));
        s_axi_bready = 1'b1;
        return;
      end
    end
    s_axi_bready = 1'b1;
    tx_resp = b_first;
    resp = hs_bresp;
    done = 1'b1;
  endtask

  task automatic axi_read_body(input logic [15:0] addr, input int hold, output logic [31:0] data, output logic [1:0] resp, output bit done);
    int waited, held, drops;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    wait_a();
    drops = axi_drops;
    tx_offer = cyc;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (hold == 0);
    waited = 0;
    while (!hs_ar) begin
      wait_a();
      if (!in_reset()) waited++;
      if (axi_drops != drops) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        return;
      end
      if (waited > AXI_WAIT) begin
        fail($sformatf("read of %h not accepted within %0d axi_clk cycles", addr, AXI_WAIT));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    tx_accept = ar_cyc;
    held = 0;
    waited = 0;
    while (!hs_r) begin
      if (s_axi_rvalid && !s_axi_rready) begin
        if (held >= hold) s_axi_rready = 1'b1;
        held++;
      end
      wait_a();
      if (!in_reset()) waited++;
      if (axi_drops != drops) begin
        s_axi_rready = 1'b1;
        return;
      end
      if (waited > AXI_WAIT + hold) begin
        fail($sformatf("no read data from %h within %0d axi_clk cycles", addr, AXI_WAIT));
        s_axi_rready = 1'b1;
        return;
      end
    end
    s_axi_rready = 1'b1;
    tx_resp = r_first;
    resp = hs_rresp;
    data = hs_rdata;
    done = 1'b1;
  endtask

  function automatic int region_of(logic [15:0] addr);
    if (addr[15:12] == 4'h4) return R_STAGING;
    if (addr[15:14] == 2'b10) return R_CAPTURE;
    case (addr[15:2])
      14'd0: return R_ID;
      14'd1: return R_CTRL;
      14'd2: return R_STATUS;
      14'd3: return R_COPY;
      14'd4: return R_CAP_CTRL;
      14'd5: return R_CAP_STATUS;
      14'd6: return R_IRQ_STATUS;
      14'd7: return R_IRQ_ENABLE;
      default: return R_NONE;
    endcase
  endfunction

  // 0 stopped and drained, 1 running, 2 either
  function automatic int active_state(int n);
    if (firm_pending[n]) return 2;
    if (mode[n] == M_RUN) return (cyc >= mode_since[n] + 4) ? 1 : 2;
    if (mode[n] == M_STOP && cyc >= mode_since[n] + LATENCY + 3) return 0;
    return 2;
  endfunction

  function automatic int copy_state();
    if (!copy_busy) return 0;
    if (cyc < copy_cyc + COPY_MIN) return 1;
    return 2;
  endfunction

  // Entries the capture can have written: one for every 2^d pairs of the captured chain accepted since arming,
  // counting those perhaps still in flight
  function automatic int capture_bound();
    int count;
    count = 0;
    for (int k = accepted[cap_chain].size() - 1; k >= 0 && accepted[cap_chain][k].step >= cap_arm_cyc; k--) count++;
    if (!(mode[cap_chain] == M_STOP && !firm_pending[cap_chain] && cyc >= mode_since[cap_chain] + LATENCY + 3)) count += LATENCY + 4;
    return (count + (1 << cap_shift) - 1) >> cap_shift;
  endfunction

  // 0 idle, 1 active, 2 either
  function automatic int capture_state();
    if (!cap_active) return 0;
    if (capture_bound() < ENTRIES) return 1;
    return 2;
  endfunction

  // Expected read data: value, known bits and the allowed responses (bit r for response r)
  function automatic void expect_read(input logic [15:0] addr, output logic [31:0] value, output logic [31:0] known, output logic [3:0] allowed);
    int a, c, s;
    value = '0;
    known = '1;
    allowed = 4'b0001;
    c = copy_state();
    s = capture_state();
    case (region_of(addr))
      R_NONE: allowed = 4'b1000;
      R_ID: value = ID_VALUE;
      R_CTRL: value[3:0] = ctrl_q;
      R_STATUS: begin
        for (int n = 0; n < 4; n++) begin
          a = active_state(n);
          if (a == 2) known[n] = 1'b0;
          else value[n] = (a == 1);
        end
        if (c == 2) begin
          known[4] = 1'b0;
          known[11:8] = '0;
        end else if (c == 1) begin
          value[4] = 1'b1;
          value[11:8] = copy_targets;
        end
        if (s == 2) known[17:16] = '0;
        else begin
          value[16] = (s == 1);
          value[17] = (s == 0) && cap_done;
        end
      end
      R_COPY: begin
        if (c == 2) known[3:0] = '0;
        else if (c == 1) value[3:0] = copy_targets;
      end
      R_CAP_CTRL: begin
        value[1:0] = cap_select;
        value[6:4] = cap_decimate;
        if (s == 2) known[8] = 1'b0;
        else value[8] = (s == 1);
      end
      R_CAP_STATUS: begin
        if (s == 2) known[17:16] = '0;
        else begin
          value[16] = (s == 1);
          value[17] = (s == 0) && cap_done;
        end
        if (s == 0 && cap_count_known) value[10:0] = cap_count[10:0];
        else if (s == 1 && capture_bound() == 0) value[10:0] = '0;
        else known[10:0] = '0;
      end
      R_IRQ_STATUS: begin
        value[1:0] = irq_status;
        known[1:0] = ~(irq_pending & ~irq_status);
      end
      R_IRQ_ENABLE: value[1:0] = irq_enable;
      R_STAGING: begin
        if (c == 1) allowed = 4'b0100;
        else if (c == 2) allowed = 4'b0101;
        value = stg[addr[11:2]];
        if (!stg_known[addr[11:2]]) known = '0;
      end
      R_CAPTURE: begin
        if (s == 1) allowed = 4'b0100;
        else if (s == 2) allowed = 4'b0101;
        known = '0;
      end
      default: ;
    endcase
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "none";
    endcase
  endfunction

  task automatic read_reg_body(input logic [15:0] addr, output logic [31:0] data, input int hold = 0);
    logic [31:0] value0, known0, value1, known1, known;
    logic [3:0] allowed0, allowed1;
    logic [1:0] resp;
    bit done;
    expect_read(addr, value0, known0, allowed0);
    axi_read(addr, hold, data, resp, done);
    if (!done) begin
      fail($sformatf("read of %h got no response", addr));
      return;
    end
    expect_read(addr, value1, known1, allowed1);
    known = known0 & known1 & ~(value0 ^ value1);
    if (!((allowed0 | allowed1) >> resp & 1'b1))
      fail($sformatf("read of %h: response %s, expected %s", addr, resp_name(resp), (allowed0 & allowed1) == 4'b0001 ? "OKAY" :
                     (allowed0 & allowed1) == 4'b0100 ? "SLVERR" : (allowed0 & allowed1) == 4'b1000 ? "DECERR" : "OKAY or SLVERR"));
    else if (resp != OKAY && data !== '0) fail($sformatf("refused read of %h returned %h, not 0", addr, data));
    else if (resp == OKAY && ((data ^ value0) & known) !== '0)
      fail($sformatf("read of %h returned %h, expected %h in the bits %h", addr, data, value0 & known, known));
  endtask

  task automatic expect_reg_body(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] want = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, 0, data, resp, done);
    if (!done) fail($sformatf("read of %h got no response", addr));
    else if (resp !== want) fail($sformatf("read of %h: response %s, expected %s", addr, resp_name(resp), resp_name(want)));
    else if (data !== value) fail($sformatf("read of %h returned %h, expected %h", addr, data, value));
  endtask

  // Expected write response; sure is 0 when the bench cannot tell
  function automatic logic [1:0] expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output bit sure);
    int c, s;
    sure = 1'b1;
    c = copy_state();
    s = capture_state();
    case (region_of(addr))
      R_NONE: return DECERR;
      default: ;
    endcase
    if (strb != 4'hF) return SLVERR;
    case (region_of(addr))
      R_ID, R_STATUS, R_CAP_STATUS, R_CAPTURE: return SLVERR;
      R_CTRL: begin
        if ((data[3:0] & copy_targets) == 0 || c == 0) return OKAY;
        if (c == 1) return SLVERR;
        sure = 1'b0;
        return OKAY;
      end
      R_COPY: begin
        if (data[3:0] == 0) return OKAY;
        if (c == 1) return SLVERR;
        if (c == 2) sure = 1'b0;
        for (int n = 0; n < 4; n++) if (data[n] && active_state(n) == 1) return SLVERR;
        for (int n = 0; n < 4; n++) if (data[n] && active_state(n) == 2) sure = 1'b0;
        return OKAY;
      end
      R_CAP_CTRL: begin
        if (s == 2) sure = 1'b0;
        if (data[8] && s == 1) return SLVERR;
        if (!data[8] && s == 1 && data[1:0] != cap_select) sure = 1'b0;
        return OKAY;
      end
      R_STAGING: begin
        if (c == 2) sure = 1'b0;
        return (c == 1) ? SLVERR : OKAY;
      end
      default: return OKAY;
    endcase
  endfunction

  task automatic write_reg_body(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int order = 0, input int hold = 0);
    logic [1:0] want, resp;
    bit sure, done;
    bit [3:0] changed;
    int area;
    area = region_of(addr);
    want = expect_write(addr, data, strb, sure);
    if (!sure) begin
      fail($sformatf("bench: the outcome of writing %h to %h is not fixed here", data, addr));
      return;
    end
    changed = '0;
    if (want == OKAY && area == R_CTRL) begin
      for (int n = 0; n < 4; n++) begin
        if (data[n] != ctrl_q[n]) begin
          changed[n] = 1'b1;
          window[n]++;
          mode[n] = data[n] ? M_STARTING : M_STOPPING;
          firm_pending[n] = 1'b0;
        end
      end
    end
    if (want == OKAY && (area == R_IRQ_STATUS || area == R_IRQ_ENABLE)) irq_hold |= F_WRITE;
    axi_write(addr, data, strb, order, hold, resp, done);
    if (!done) begin
      fail($sformatf("write of %h to %h got no response", data, addr));
      return;
    end
    if (resp !== want) fail($sformatf("write of %h to %h (strobes %b): response %s, expected %s", data, addr, strb, resp_name(resp), resp_name(want)));
    if (want != OKAY) return;
    case (area)
      R_CTRL: begin
        for (int n = 0; n < 4; n++) begin
          if (changed[n]) begin
            firm_pending[n] = 1'b1;
            firm_at[n] = tx_resp + TAKE_EFFECT + 1;
            firm_mode[n] = data[n] ? M_RUN : M_STOP;
          end
        end
        ctrl_q = data[3:0];
      end
      R_COPY: if (data[3:0] != 0) begin
        copy_busy = 1'b1;
        copy_targets = data[3:0];
        copy_cyc = tx_accept;
        for (int n = 0; n < 4; n++) begin
          if (data[n]) begin
            for (int p = 0; p < 1024; p++) begin
              tbl[n][p] = stg[p];
              tbl_known[n][p] = stg_known[p];
            end
          end
        end
        irq_pending[0] = 1'b1;
        irq_update(cyc);
      end
      R_CAP_CTRL: begin
        if (data[8] && !cap_active) begin
          cap_active = 1'b1;
          cap_done = 1'b0;
          cap_count = 0;
          cap_count_known = 1'b1;
          cap_chain = data[1:0];
          cap_shift = has_decimate ? int'(data[6:4]) : 0;
          cap_arm_cyc = tx_accept;
          cap_arm_resp = tx_resp;
          irq_pending[1] = 1'b1;
          irq_update(cyc);
        end else if (!data[8] && cap_active) begin
          cap_active = 1'b0;
          cap_count_known = 1'b0;
          cap_stop_cyc = tx_accept;
          cap_stop_resp = tx_resp;
          irq_pending[1] = 1'b0;
          irq_update(cyc);
        end
        cap_select = data[1:0];
        if (has_decimate) cap_decimate = data[6:4];
      end
      R_IRQ_STATUS: begin
        irq_status &= ~data[1:0];
        irq_hold &= ~F_WRITE;
        irq_update(tx_resp + IRQ_FOLLOW);
      end
      R_IRQ_ENABLE: begin
        irq_enable = data[1:0];
        irq_hold &= ~F_WRITE;
        irq_update(tx_resp + IRQ_FOLLOW);
      end
      R_STAGING: begin
        stg[addr[11:2]] = data;
        stg_known[addr[11:2]] = 1'b1;
      end
      default: ;
    endcase
  endtask

  // Chains and tables
  task automatic set_run(input logic [3:0] run);
    write_reg(A_CTRL, {28'd0, run});
  endtask

  task automatic wait_firm();
    bit pending;
    do begin
      @(stepped);
      pending = 1'b0;
      for (int n = 0; n < 4; n++) pending |= firm_pending[n];
    end while (pending);
  endtask

  task automatic wait_drained();
    wait_firm();
    wait_cycles(LATENCY + 4);
  endtask

  task automatic traffic(input int n, input byte source, input int prob = 100);
    gen_mode[n] = source;
    gen_prob[n] = prob;
  endtask

  task automatic traffic_all(input byte source, input int prob = 100);
    for (int n = 0; n < 4; n++) traffic(n, source, prob);
  endtask

  task automatic stage_point(input int p, input logic [31:0] word);
    write_reg(A_STAGING + 16'(4 * p), word);
  endtask

  // Points (x, y) with x and y up to 8 carry region samples
  task automatic load_region_body(input int limit = 8);
    for (int y = 0; y <= limit; y++)
      for (int x = 0; x <= limit; x++) stage_point(32 * y + x, rnd());
  endtask

  task automatic load_words_body();
    for (int p = 0; p < 1024; p++) stage_point(p, sq_words[p]);
  endtask

  task automatic wait_copy_body();
    logic [31:0] data;
    while (copy_busy) begin
      read_reg(A_STATUS, data);
      if (data[4]) begin
        if (data[11:8] !== copy_targets) fail($sformatf("COPY_TARGETS reads %b during a copy to %b", data[11:8], copy_targets));
        if (cyc > copy_cyc + COPY_MAX) begin
          fail($sformatf("copy still busy %0d cycles after the COPY write", cyc - copy_cyc));
          finish_run();
        end
      end else begin
        if (tx_accept < copy_cyc + COPY_MIN) fail($sformatf("COPY_BUSY fell %0d cycles after the COPY write", tx_accept - copy_cyc));
        if (data[11:8] !== 4'd0) fail("COPY_TARGETS is not 0 after the copy");
        copy_busy = 1'b0;
        irq_status[0] = 1'b1;
        irq_pending[0] = 1'b0;
        irq_update(tx_resp + IRQ_FOLLOW);
      end
      if (copy_busy) wait_cycles(16);
    end
  endtask

  task automatic copy_to_body(input logic [3:0] targets);
    logic [31:0] data;
    write_reg(A_COPY, {28'd0, targets});
    read_reg(A_COPY, data);
    read_reg(A_STATUS, data);
    wait_copy_body();
    read_reg(A_COPY, data);
  endtask

  // Capture
  function automatic logic [31:0] cap_word(input int n, input int d, input bit arm);
    return {23'd0, arm, 1'b0, 3'(d), 2'd0, 2'(n)};
  endfunction

  task automatic arm_capture(input int n, input int d = 0);
    write_reg(A_CAP_CTRL, cap_word(n, d, 1'b1));
  endtask

  task automatic wait_count(input int target);
    logic [31:0] data;
    do begin
      wait_cycles(16);
      read_reg(A_CAP_STATUS, data);
    end while (data[16] && data[10:0] < target);
  endtask

  task automatic wait_capture_body(input int limit);
    logic [31:0] data;
    int start;
    start = cyc;
    while (cap_active) begin
      read_reg(A_CAP_STATUS, data);
      if (data[10:0] > capture_bound()) fail($sformatf("COUNT is %0d, above the %0d samples accepted since arming", data[10:0], capture_bound()));
      if (!data[16]) begin
        if (!data[17]) fail("CAP_ACTIVE fell without CAP_DONE");
        if (data[10:0] != ENTRIES) fail($sformatf("COUNT is %0d after the capture", data[10:0]));
        cap_active = 1'b0;
        cap_done = 1'b1;
        cap_count = ENTRIES;
        cap_count_known = 1'b1;
        irq_status[1] = 1'b1;
        irq_pending[1] = 1'b0;
        irq_update(tx_resp + IRQ_FOLLOW);
      end else if (cyc > start + limit) begin
        fail($sformatf("capture still active after %0d cycles", limit));
        finish_run();
      end else wait_cycles(32);
    end
  endtask

  task automatic read_entry_body(input int e, output logic [127:0] entry);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      read_reg(A_CAPTURE + 16'(16 * e + 4 * k), data);
      entry[32 * k +: 32] = data;
    end
  endtask

  // Entries of the last capture against the accepted samples. The first entry must be a sample accepted after
  // the arming write, and no later than the first one offered CAPTURE_START cycles after its response. Entry e
  // holds pair e * 2^d counted from there, and the bench keeps the image of every entry below count.
  task automatic check_capture_body(input int count, input int picks, input bit exact = 1'b0);
    logic [127:0] entry, other;
    accepted_t want;
    int c, first, k, e, base, stride, held, previous;
    logic [15:0] previous_stamp;
    int list [$];
    c = cap_chain;
    stride = 1 << cap_shift;
    if (count == 0) return;
    read_entry_body(0, entry);
    first = -1;
    for (k = 0; k < accepted[c].size(); k++) begin
      if (accepted[c][k].step < cap_arm_cyc) continue;
      if (accepted[c][k].sample === entry[47:0]) begin
        first = k;
        break;
      end
      if (accepted[c][k].step >= cap_arm_resp + CAPTURE_START) break;
    end
    cap_first = first;
    if (first < 0) begin
      fail($sformatf("capture entry 0 holds sample %h, not one that chain %0d accepted right after arming", entry[47:0], c));
      return;
    end
    if (accepted[c][first].step - cap_arm_cyc < 65536 && entry[127:112] > 16'(accepted[c][first].step - cap_arm_cyc))
      fail($sformatf("stamp of entry 0 is %0d, but arming was %0d cycles before its sample", entry[127:112], accepted[c][first].step - cap_arm_cyc));
    if (first + (count - 1) * stride >= accepted[c].size()) begin
      fail($sformatf("COUNT %0d at DECIMATE %0d needs %0d pairs, but chain %0d accepted %0d since entry 0", count, cap_shift,
                     (count - 1) * stride + 1, c, accepted[c].size() - first));
      return;
    end
    if (exact && (accepted[c].size() - first + stride - 1) / stride != count)
      fail($sformatf("COUNT %0d, but chain %0d accepted %0d samples from entry 0 on (DECIMATE %0d)", count, c, accepted[c].size() - first, cap_shift));
    base = accepted[c][first].step;

    // Image of the written entries
    for (e = 0; e < count; e++) begin
      want = accepted[c][first + e * stride];
      kept_known[e] = 1'b1;
      kept_entry[e] = {entry[127:112] + 16'(want.step - base), want.values, want.sample};
      kept_mask[e] = {16'hFFFF, want.known ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0, 48'hFFFF_FFFF_FFFF};
    end

    for (e = 0; e < count && e < picks; e++) list.push_back(e);
    for (e = 0; e < 4; e++) list.push_back(urange(0, count - 1));
    list.push_back(count - 1);
    previous = -1;
    previous_stamp = '0;
    foreach (list[j]) begin
      e = list[j];
      if (e == 0) other = entry;
      else read_entry_body(e, other);
      want = accepted[c][first + e * stride];
      if (other[47:0] !== want.sample) begin
        held = -1;
        for (k = first; k < accepted[c].size() && k <= first + (e + 2) * stride; k++)
          if (accepted[c][k].sample === other[47:0]) held = k - first;
        if (held >= 0)
          fail($sformatf("capture entry %0d%s holds pair %0d, expected pair %0d at DECIMATE %0d", e, e == count - 1 ? " (the last)" : "",
                         held, e * stride, cap_shift));
        else fail($sformatf("capture entry %0d holds sample %h, expected %h", e, other[47:0], want.sample));
      end
      if (want.known && other[111:48] !== want.values) fail($sformatf("capture entry %0d holds corrected values %h, expected %h", e, other[111:48], want.values));
      if (16'(other[127:112] - entry[127:112]) !== 16'(want.step - base))
        fail($sformatf("capture entry %0d stamp %0d, entry 0 stamp %0d, cycles between the samples %0d", e, other[127:112], entry[127:112], want.step - base));
      if (e == previous + 1 && e > 0 && 16'(other[127:112] - previous_stamp) !== 16'(want.step - accepted[c][first + (e - 1) * stride].step))
        fail($sformatf("capture entries %0d and %0d: stamps %0d and %0d, %0d cycles between the samples", e - 1, e, previous_stamp,
                       other[127:112], want.step - accepted[c][first + (e - 1) * stride].step));
      previous = e;
      previous_stamp = other[127:112];
    end
  endtask

  // Entries that no capture since the bench's last check may have written
  task automatic check_kept_body(input int from, input int to);
    logic [127:0] entry;
    int held;
    for (int e = from; e < to && e < ENTRIES; e++) begin
      if (!kept_known[e]) begin
        fail($sformatf("bench: the contents of capture entry %0d are not known", e));
        continue;
      end
      read_entry_body(e, entry);
      if (((entry ^ kept_entry[e]) & kept_mask[e]) !== '0) begin
        held = -1;
        if (cap_first >= 0)
          for (int k = cap_first; k < accepted[cap_chain].size(); k++) if (accepted[cap_chain][k].sample === entry[47:0]) held = k - cap_first;
        fail($sformatf("capture entry %0d is %h, but it held %h from an earlier capture%s", e, entry, kept_entry[e] & kept_mask[e],
                       held >= 0 ? $sformatf(" (it now holds pair %0d of the last capture, COUNT %0d)", held, cap_count) : ""));
      end
    end
  endtask

  function automatic void forget_kept(int from);
    for (int e = from; e < ENTRIES; e++) kept_known[e] = 1'b0;
  endfunction

  // ARM = 0 during a capture. COUNT must settle, keep the entries written and cover no pair accepted later
  // than CAPTURE_START cycles after the response.
  task automatic stop_capture_body(input logic [31:0] word);
    logic [31:0] earlier, data, again;
    int pairs;
    read_reg(A_CAP_STATUS, earlier);
    write_reg(A_CAP_CTRL, word);
    wait_cycles(CAPTURE_START + LATENCY + 8);
    read_reg(A_CAP_STATUS, data);
    wait_cycles(40);
    read_reg(A_CAP_STATUS, again);
    if (again !== data) fail($sformatf("CAP_STATUS moved from %h to %h after the stop", data, again));
    if (data[10:0] < earlier[10:0]) fail($sformatf("COUNT fell from %0d to %0d at the stop", earlier[10:0], data[10:0]));
    pairs = 0;
    foreach (accepted[cap_chain][k])
      if (accepted[cap_chain][k].step >= cap_arm_cyc && accepted[cap_chain][k].step <= cap_stop_resp + CAPTURE_START) pairs++;
    if (data[10:0] > (pairs + (1 << cap_shift) - 1) >> cap_shift)
      fail($sformatf("COUNT is %0d after the stop, but chain %0d accepted only %0d pairs up to %0d cycles after its response (DECIMATE %0d)",
                     data[10:0], cap_chain, pairs, CAPTURE_START, cap_shift));
    cap_count = data[10:0];
    cap_count_known = 1'b1;
  endtask

  // Resets
  task automatic clk_reset_assert();
    rst_n = 1'b0;
    rst_fall = cyc;
    for (int n = 0; n < 4; n++) begin
      window[n]++;
      if (mode[n] != M_STOP) mode[n] = M_STOPPING;
      firm_pending[n] = 1'b1;
      firm_at[n] = cyc + RESET_SEEN;
      firm_mode[n] = M_STOP;
      zero_allowed[n] = 1'b1;
      for (int k = 0; k <= LATENCY; k++) begin
        if (hist_mode[n][(cyc - k) & 63] != M_STOP) begin
          hist_mode[n][(cyc - k) & 63] = M_STOPPING;
          hist_window[n][(cyc - k) & 63] = window[n];
        end
      end
    end
    ctrl_q = '0;
    if (copy_busy) begin
      for (int n = 0; n < 4; n++) if (copy_targets[n]) for (int p = 0; p < 1024; p++) tbl_known[n][p] = 1'b0;
    end
    copy_busy = 1'b0;
    copy_targets = '0;
    cap_active = 1'b0;
    cap_done = 1'b0;
    cap_select = '0;
    cap_decimate = '0;
    cap_count = 0;
    cap_count_known = 1'b1;
    irq_status = '0;
    irq_enable = '0;
    irq_pending = '0;
    irq_hold = 0;
    irq_expect = 1'b0;
    irq_settle = cyc + RESET_SEEN + IRQ_FOLLOW;
  endtask

  task automatic clk_reset_release();
    rst_n = 1'b1;
    rst_rise = cyc;
  endtask

  task automatic start_up();
    wait_cycles(6);
    wait_a();
    axi_rst_n = 1'b1;
    wait_until(RESET_SEEN + 1);
    checking = 1'b1;
    wait_until(24);
    clk_reset_release();
    wait_a();
    wait_a();
    axi_checking = 1'b1;
    irq_settle = cyc + IRQ_FOLLOW;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    wait_until(rst_rise + RESET_LEAVE + 4);
  endtask

  task automatic axi_write_read_body(input logic [15:0] waddr, input logic [31:0] wdata, input logic [15:0] raddr,
                                output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata);
    int waited, b_at, ar_at;
    bit aw_ok, w_ok, b_ok, ar_ok, r_ok;
    wait_a();
    s_axi_awaddr = waddr;
    s_axi_wdata = wdata;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = raddr;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    {aw_ok, w_ok, b_ok, ar_ok, r_ok} = '0;
    b_at = 0;
    ar_at = 0;
    waited = 0;
    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = 'x;
    while (!(b_ok && r_ok)) begin
      wait_a();
      waited++;
      if (hs_aw) begin
        aw_ok = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (hs_w) begin
        w_ok = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (hs_ar) begin
        ar_ok = 1'b1;
        ar_at = cyc;
        s_axi_arvalid = 1'b0;
      end
      if (hs_b) begin
        b_ok = 1'b1;
        b_at = cyc;
        bresp = hs_bresp;
      end
      if (hs_r) begin
        r_ok = 1'b1;
        rresp = hs_rresp;
        rdata = hs_rdata;
      end
      if (waited > 2 * AXI_WAIT) begin
        fail("a write and a read offered together were not both served");
        {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = '0;
        return;
      end
    end
    if (ar_at < b_at) fail("the read offered with a write was accepted before the write's response");
  endtask

  function automatic logic [23:0] lane(int i, int q);
    return {q[11:0], i[11:0]};
  endfunction

  // Field of grid coordinate x with fraction f
  function automatic int coord(int x, int f);
    return ((x ^ 16) << 7) | f;
  endfunction

  function automatic void set_word(inout logic [31:0] words [1024], input int x, input int y, input int i, input int q);
    words[32 * y + x] = {q[15:0], i[15:0]};
  endfunction

  // Services. Verilator inlines every task into its caller, so each long task runs in a process of its own and
  // the tests call it through a short wrapper.
  localparam int S_WRITE = 0;
  localparam int S_READ = 1;
  localparam int S_BOTH = 2;
  localparam int S_EXPECT = 3;
  localparam int S_WAIT_COPY = 4;
  localparam int S_COPY = 5;
  localparam int S_WAIT_CAPTURE = 6;
  localparam int S_CHECK_CAPTURE = 7;
  localparam int S_REGION = 8;
  localparam int S_WORDS = 9;
  localparam int S_ENTRY = 10;
  localparam int S_KEPT = 11;
  localparam int S_STOP = 12;

  int ax_kind = 0;
  logic [15:0] ax_addr = '0;
  logic [15:0] ax_raddr = '0;
  logic [31:0] ax_data = '0;
  logic [31:0] ax_rdata = '0;
  logic [3:0] ax_strb = '0;
  int ax_order = 0;
  int ax_hold = 0;
  logic [1:0] ax_resp = '0;
  logic [1:0] ax_rresp = '0;
  bit ax_done = 1'b0;
  bit ax_busy = 1'b0;
  event ax_go;

  initial forever begin
    @(ax_go);
    case (ax_kind)
      S_WRITE: axi_write_body(ax_addr, ax_data, ax_strb, ax_order, ax_hold, ax_resp, ax_done);
      S_READ: axi_read_body(ax_addr, ax_hold, ax_rdata, ax_resp, ax_done);
      default: axi_write_read_body(ax_addr, ax_data, ax_raddr, ax_resp, ax_rresp, ax_rdata);
    endcase
    ax_busy = 1'b0;
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int hold, output logic [1:0] resp, output bit done);
    ax_kind = S_WRITE;
    ax_addr = addr;
    ax_data = data;
    ax_strb = strb;
    ax_order = order;
    ax_hold = hold;
    ax_busy = 1'b1;
    ->ax_go;
    wait (!ax_busy);
    resp = ax_resp;
    done = ax_done;
  endtask

  task automatic axi_read(input logic [15:0] addr, input int hold, output logic [31:0] data, output logic [1:0] resp, output bit done);
    ax_kind = S_READ;
    ax_addr = addr;
    ax_hold = hold;
    ax_busy = 1'b1;
    ->ax_go;
    wait (!ax_busy);
    data = ax_rdata;
    resp = ax_resp;
    done = ax_done;
  endtask

  task automatic axi_write_read(input logic [15:0] waddr, input logic [31:0] wdata, input logic [15:0] raddr,
                                output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata);
    ax_kind = S_BOTH;
    ax_addr = waddr;
    ax_data = wdata;
    ax_raddr = raddr;
    ax_busy = 1'b1;
    ->ax_go;
    wait (!ax_busy);
    bresp = ax_resp;
    rresp = ax_rresp;
    rdata = ax_rdata;
  endtask

  int rg_kind = 0;
  logic [15:0] rg_addr = '0;
  logic [31:0] rg_data = '0;
  logic [3:0] rg_strb = '0;
  int rg_order = 0;
  int rg_hold = 0;
  logic [1:0] rg_want = '0;
  bit rg_busy = 1'b0;
  event rg_go;

  initial forever begin
    @(rg_go);
    case (rg_kind)
      S_WRITE: write_reg_body(rg_addr, rg_data, rg_strb, rg_order, rg_hold);
      S_READ: read_reg_body(rg_addr, rg_data, rg_hold);
      default: expect_reg_body(rg_addr, rg_data, rg_want);
    endcase
    rg_busy = 1'b0;
  end

  task automatic reg_call(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input int order, input int hold, input logic [1:0] want);
    rg_kind = kind;
    rg_addr = addr;
    rg_data = data;
    rg_strb = strb;
    rg_order = order;
    rg_hold = hold;
    rg_want = want;
    rg_busy = 1'b1;
    ->rg_go;
    wait (!rg_busy);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, input int hold = 0);
    reg_call(S_READ, addr, '0, 4'hF, 0, hold, OKAY);
    data = rg_data;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int order = 0, input int hold = 0);
    reg_call(S_WRITE, addr, data, strb, order, hold, OKAY);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] want = OKAY);
    reg_call(S_EXPECT, addr, value, 4'hF, 0, 0, want);
  endtask

  int sq_kind = 0;
  int sq_arg = 0;
  int sq_picks = 0;
  bit sq_exact = 1'b0;
  logic [127:0] sq_entry = '0;
  bit sq_busy = 1'b0;
  event sq_go;

  initial forever begin
    @(sq_go);
    case (sq_kind)
      S_WAIT_COPY: wait_copy_body();
      S_COPY: copy_to_body(4'(sq_arg));
      S_WAIT_CAPTURE: wait_capture_body(sq_arg);
      S_CHECK_CAPTURE: check_capture_body(sq_arg, sq_picks, sq_exact);
      S_REGION: load_region_body(sq_arg);
      S_WORDS: load_words_body();
      S_KEPT: check_kept_body(sq_arg, sq_picks);
      S_STOP: stop_capture_body(32'(sq_arg));
      default: read_entry_body(sq_arg, sq_entry);
    endcase
    sq_busy = 1'b0;
  end

  task automatic sequence_call(input int kind, input int arg, input int picks = 0, input bit exact = 1'b0);
    sq_kind = kind;
    sq_arg = arg;
    sq_picks = picks;
    sq_exact = exact;
    sq_busy = 1'b1;
    ->sq_go;
    wait (!sq_busy);
  endtask

  task automatic wait_copy();
    sequence_call(S_WAIT_COPY, 0);
  endtask

  task automatic copy_to(input logic [3:0] targets);
    sequence_call(S_COPY, int'(targets));
  endtask

  task automatic wait_capture(input int limit);
    sequence_call(S_WAIT_CAPTURE, limit);
  endtask

  task automatic check_capture(input int count, input int picks, input bit exact = 1'b0);
    sequence_call(S_CHECK_CAPTURE, count, picks, exact);
  endtask

  task automatic load_region(input int limit = 8);
    sequence_call(S_REGION, limit);
  endtask

  task automatic load_words(input logic [31:0] words [1024]);
    for (int p = 0; p < 1024; p++) sq_words[p] = words[p];
    sequence_call(S_WORDS, 0);
  endtask

  task automatic read_entry(input int e, output logic [127:0] entry);
    sequence_call(S_ENTRY, e);
    entry = sq_entry;
  endtask

  task automatic check_kept(input int from, input int to);
    sequence_call(S_KEPT, from, to);
  endtask

  task automatic stop_capture(input logic [31:0] word);
    sequence_call(S_STOP, int'(word));
  endtask

  // Tests

  task automatic test_workload();
    // The capture at DECIMATE 0 takes an entry a cycle and ends about ENTRIES + 13 cycles after s0, so the
    // window closes 48 cycles short of ENTRIES: the CAP_STATUS read after it must still find the capture running.
    localparam int FULL_CYCLES = ENTRIES - 48;
    logic [31:0] words [1024];
    logic [31:0] data;
    logic [31:0] status_before, status_after;
    int s0, s1, idle_from, read_cycles;
    int count_from [4];
    int count_to [4];
    real full_start, full_end, idle_start, idle_end, rate, lowest;
    watchdog = 30000;
    start_up();
    for (int p = 0; p < 1024; p++) words[p] = rnd();
    load_words(words);
    copy_to(4'hF);
    write_reg(A_IRQ_ENABLE, 32'h3);
    write_reg(A_IRQ_STATUS, 32'h1);
    set_run(4'hF);
    wait_firm();
    arm_capture(2);
    wait_cycles(CAPTURE_START + 4);

    // Capture armed before the window
    // Its first entry lands about 14 cycles after s0 and a read takes some 10, so the read before the window
    // runs ahead of the traffic and finds COUNT still at 0.
    read_reg(A_CAP_STATUS, status_before);
    if (!status_before[16] || status_before[17])
      fail($sformatf("bench: capture not running before the full-load window (CAP_STATUS %h)", status_before));

    // Full load
    for (int n = 0; n < 4; n++) first_code[n] = -1;
    traffic_all(G_RANDOM, 100);
    s0 = cyc + 1;
    s1 = s0 + LATENCY + FULL_CYCLES;
    wait_until(s0 + LATENCY - 1);
    for (int n = 0; n < 4; n++) count_from[n] = codes[n];
    @(stepped);
    full_start = edge_ns;
    while (cyc < s1 - 100) begin
      read_reg(A_CAP_STATUS, data);
      wait_cycles(60);
    end
    wait_until(s1 - 1);
    for (int n = 0; n < 4; n++) count_to[n] = codes[n];
    @(stepped);
    full_end = edge_ns;

    // Capture still running after the window
    // Only completion or a CAP_CTRL write ends a capture, and none is written here, so a capture active on
    // both sides of the window was active throughout it. At DECIMATE 0 each pair of the window is an entry.
    read_reg(A_CAP_STATUS, status_after);
    read_cycles = tx_resp - tx_offer;
    if (!status_after[16] || status_after[10:0] >= ENTRIES)
      fail($sformatf("bench: capture not running after the full-load window (CAP_STATUS %h, COUNT %0d)", status_after,
                     status_after[10:0]));
    if (int'(status_after[10:0]) - int'(status_before[10:0]) < FULL_CYCLES - read_cycles)
      fail($sformatf("bench: COUNT went from %0d to %0d over a full-load window of %0d cycles", status_before[10:0],
                     status_after[10:0], FULL_CYCLES));
    wait_capture(200);
    traffic_all(G_OFF);

    // Idle with every chain set to run
    wait_cycles(DRAIN_LIMIT + 8);
    idle_from = cyc;
    idle_start = edge_ns;
    check_capture(ENTRIES, 16);
    read_reg(A_STATUS, data);
    read_reg(A_IRQ_STATUS, data);
    while (cyc < idle_from + 1500) begin
      case (urange(0, 3))
        0: read_reg(A_STATUS, data);
        1: read_reg(A_CAP_STATUS, data);
        default: read_reg(A_STAGING + 16'(4 * urange(0, 1023)), data);
      endcase
    end
    idle_end = edge_ns;

    lowest = 1.0e9;
    for (int n = 0; n < 4; n++) begin
      rate = 2.0 * (count_to[n] - count_from[n]) / (full_end - full_start);
      if (rate < lowest) lowest = rate;
      if (first_code[n] - s0 != first_code[0] - s0)
        fail($sformatf("latency of chain %0d is %0d cycles, of chain 0 %0d", n, first_code[n] - s0, first_code[0] - s0));
    end
    $display("FIGURE chain_gsps %0.4f", lowest);
    $display("FIGURE latency_cycles %0d", first_code[0] - s0);
    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  task automatic test_vectors();
    watchdog = 20000;
    for (int p = 0; p < 1024; p++) grid_mem[p] = 32'h5A5A_A5A5;
    for (int k = 0; k < 2048; k++) vec_mem[k] = {85{4'h5}};
    $readmemh("tests/cases/grid_table.hex", grid_mem);
    $readmemh("tests/cases/chain_vectors.hex", vec_mem);
    if (grid_mem[0] == 32'h5A5A_A5A5 || grid_mem[1023] == 32'h5A5A_A5A5 || vec_mem[0] == {85{4'h5}} || vec_mem[2047] == {85{4'h5}}) begin
      fail("tests/cases/grid_table.hex (1024 words) and tests/cases/chain_vectors.hex (2048 vectors) are missing or short; model/gen_vectors.py writes them");
      finish_run();
    end
    start_up();
    for (int p = 0; p < 1024; p++) stage_point(p, grid_mem[p]);
    copy_to(4'hF);
    set_run(4'hF);
    wait_firm();
    vec_count = 2048;
    vec_on = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 2048; k++) gen_queue[n].push_back(vec_mem[k][339:292]);
      traffic(n, G_QUEUE, 85 + 4 * n);
    end
    for (int n = 0; n < 4; n++) while (gen_queue[n].size() != 0) @(stepped);
    wait_cycles(LATENCY + 4);
    for (int n = 0; n < 4; n++)
      if (vec_index[n] != 2048) fail($sformatf("chain %0d gave %0d codes for the 2048 vectors", n, vec_index[n]));
  endtask

  task automatic test_edges();
    logic [31:0] words [1024];
    logic [23:0] lanes [$];
    logic [47:0] pairs [$];
    int f;
    watchdog = 20000;
    start_up();

    // Edge and wrap points far apart, full-scale words inside
    for (int p = 0; p < 1024; p++) words[p] = {16'(urange(-20000, 20000)), 16'(urange(-20000, 20000))};
    for (int k = 0; k < 32; k++) begin
      set_word(words, 31, k, 30000 - 37 * k, -29000 + 41 * k);
      set_word(words, 0, k, -30000 + 29 * k, 29500 - 33 * k);
      set_word(words, k, 31, 28000 - 53 * k, 31000 - 7 * k);
      set_word(words, k, 0, -28500 + 47 * k, -31000 + 11 * k);
    end
    set_word(words, 31, 31, 32767, -32768);
    set_word(words, 0, 0, -32768, 32767);
    set_word(words, 0, 31, -32768, -32768);
    set_word(words, 31, 0, 32767, 32767);
    set_word(words, 5, 5, -32768, 32767);
    set_word(words, 6, 5, 32767, -32768);
    set_word(words, 5, 6, 32767, 32767);
    set_word(words, 6, 6, -32768, -32768);
    set_word(words, 20, 9, -32768, 0);
    set_word(words, 21, 9, 0, 32767);
    load_words(words);
    copy_to(4'hF);

    // Samples at the top of the range, at -2048 and along the edges
    for (int v = 1920; v <= 2047; v++) begin
      lanes.push_back(lane(v, urange(-2048, 2047)));
      lanes.push_back(lane(urange(-2048, 2047), v));
      lanes.push_back(lane(v, 3967 - v));
    end
    for (int k = 0; k < 16; k++) begin
      lanes.push_back(lane(-2048, urange(-2048, 2047)));
      lanes.push_back(lane(urange(-2048, 2047), -2048));
    end
    lanes.push_back(lane(-2048, -2048));
    lanes.push_back(lane(2047, 2047));
    lanes.push_back(lane(-2048, 2047));
    lanes.push_back(lane(2047, -2048));
    for (int k = 0; k < 32; k++) begin
      lanes.push_back(lane(coord(31, urange(0, 127)), coord(k, urange(0, 127))));
      lanes.push_back(lane(coord(30, urange(1, 127)), coord(k, urange(0, 127))));
      lanes.push_back(lane(coord(k, urange(0, 127)), coord(31, urange(0, 127))));
      lanes.push_back(lane(coord(k, urange(0, 127)), coord(30, urange(1, 127))));
      lanes.push_back(lane(coord(0, 0), coord(k, 0)));
      lanes.push_back(lane(coord(k, 0), coord(0, 0)));
    end

    // Extreme words read exactly and interpolated
    for (int k = 0; k < 3; k++) begin
      lanes.push_back(lane(coord(5, 0), coord(5, 0)));
      lanes.push_back(lane(coord(6, 0), coord(5, 0)));
      lanes.push_back(lane(coord(5, 0), coord(6, 0)));
      lanes.push_back(lane(coord(6, 0), coord(6, 0)));
      lanes.push_back(lane(coord(0, 0), coord(0, 0)));
      lanes.push_back(lane(coord(31, 0), coord(31, 0)));
      lanes.push_back(lane(coord(0, 0), coord(31, 0)));
      lanes.push_back(lane(coord(31, 0), coord(0, 0)));
      lanes.push_back(lane(coord(20, 0), coord(9, 0)));
    end
    for (int a = 0; a < 6; a++) begin
      for (int b = 0; b < 6; b++) begin
        int fa, fb;
        fa = (a == 0) ? 0 : (a == 1) ? 1 : (a == 2) ? 64 : (a == 3) ? 127 : urange(2, 126);
        fb = (b == 0) ? 0 : (b == 1) ? 1 : (b == 2) ? 64 : (b == 3) ? 127 : urange(2, 126);
        lanes.push_back(lane(coord(5, fa), coord(5, fb)));
        lanes.push_back(lane(coord(20, fa), coord(9, fb)));
        lanes.push_back(lane(coord(31, fa), coord(30, fb)));
        lanes.push_back(lane(coord(30, fa), coord(31, fb)));
      end
    end
    if (lanes.size() % 2 != 0) lanes.push_back(lane(2047, 2047));
    for (int k = 0; k < lanes.size(); k += 2) pairs.push_back({lanes[k + 1], lanes[k]});

    set_run(4'hF);
    wait_firm();
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < pairs.size(); k++) gen_queue[n].push_back(pairs[(k + 37 * n) % pairs.size()]);
      traffic(n, G_QUEUE, 100 - 5 * n);
    end
    for (int n = 0; n < 4; n++) while (gen_queue[n].size() != 0) @(stepped);
    wait_cycles(LATENCY + 4);
    for (int n = 0; n < 4; n++) if (codes[n] != pairs.size()) fail($sformatf("chain %0d gave %0d codes for %0d pairs", n, codes[n], pairs.size()));
  endtask

  task automatic test_copy();
    logic [31:0] words [1024];
    logic [31:0] data;
    logic [1:0] resp;
    bit done, reached;
    int hit, last, p;
    watchdog = 40000;
    start_up();
    write_reg(A_IRQ_ENABLE, 32'h1);
    for (int k = 0; k < 1024; k++) words[k] = rnd();
    load_words(words);
    copy_to(4'hF);
    read_reg(A_IRQ_STATUS, data);
    write_reg(A_IRQ_STATUS, 32'h1);

    // Copies naming running chains
    set_run(4'b0011);
    wait_firm();
    traffic(0, G_RANDOM, 100);
    traffic(1, G_RANDOM, 100);
    traffic(2, G_RANDOM, 100);
    traffic(3, G_RANDOM, 60);
    wait_cycles(40);
    write_reg(A_COPY, 32'h1);
    read_reg(A_STATUS, data);
    write_reg(A_COPY, 32'h6);
    read_reg(A_COPY, data);

    // Copy naming a draining chain. Each try is refused, chain 1 being either running or draining when the
    // COPY write arrives, and at least one try must meet the drain.
    reached = 1'b0;
    for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
      set_run(4'b0011);
      wait_firm();
      wait_cycles(20);
      set_run(4'b0001);
      wait_cycles(2 * attempt);
      axi_write(A_COPY, 32'h2, 4'hF, 0, 0, resp, done);
      hit = tx_accept;
      wait_drained();
      last = last_accept[1];
      if (!done) fail("COPY write got no response");
      else if (resp === OKAY) begin
        fail($sformatf("COPY naming chain 1 %0d cycles after its last accepted sample: OKAY, expected SLVERR", hit - last));
        finish_run();
      end else if (resp !== SLVERR) fail($sformatf("COPY naming a running or draining chain: response %s", resp_name(resp)));
      reached = hit > last && hit <= last + LATENCY - 2;
    end
    if (!reached) fail("bench: no COPY write met chain 1 while it drained");
    read_reg(A_STATUS, data);

    // New table B in part of the staging grid
    for (int k = 0; k < 96; k++) stage_point(urange(0, 1023), rnd());
    p = urange(0, 1023);

    // Refusals during a copy to the idle chains 2 and 3
    write_reg(A_COPY, 32'hC);
    write_reg(A_COPY, 32'h2);
    write_reg(A_COPY, 32'h0);
    write_reg(A_CTRL, 32'h5);
    read_reg(A_CTRL, data);
    write_reg(A_CTRL, 32'h9);
    write_reg(A_CTRL, 32'h0);
    read_reg(A_STAGING + 16'(4 * p), data);
    write_reg(A_STAGING + 16'(4 * p), ~stg[p]);
    read_reg(A_COPY, data);
    read_reg(A_STATUS, data);
    wait_copy();
    read_reg(A_STAGING + 16'(4 * p), data);
    read_reg(A_IRQ_STATUS, data);
    write_reg(A_IRQ_STATUS, 32'h1);

    // Every point of the new table read exactly on chains 2 and 3, the old one on 0 and 1
    set_run(4'hF);
    wait_firm();
    for (int n = 2; n < 4; n++) begin
      for (int k = 0; k < 1024; k += 2)
        gen_queue[n].push_back({lane(coord((k + 1) % 32, 0), coord((k + 1) / 32, 0)), lane(coord(k % 32, 0), coord(k / 32, 0))});
      traffic(n, G_QUEUE, 100);
    end
    traffic(0, G_RANDOM, 100);
    traffic(1, G_RANDOM, 90);
    for (int n = 2; n < 4; n++) while (gen_queue[n].size() != 0) @(stepped);
    traffic(2, G_RANDOM, 100);
    traffic(3, G_RANDOM, 100);
    wait_cycles(300);

    // The new table to chains 0 and 1
    set_run(4'b1100);
    wait_drained();
    copy_to(4'b0011);
    set_run(4'hF);
    wait_firm();
    wait_cycles(300);
    set_run(4'h0);
    wait_drained();
  endtask

  task automatic test_stop();
    logic [31:0] data;
    logic [3:0] run;
    watchdog = 14000;
    start_up();
    load_region();
    copy_to(4'hF);
    set_run(4'hF);
    wait_firm();
    traffic_all(G_REGION, 100);
    wait_cycles(60);
    read_reg(A_STATUS, data);

    // One chain stopped and restarted in mid-traffic
    set_run(4'b1101);
    read_reg(A_STATUS, data);
    wait_drained();
    read_reg(A_STATUS, data);
    wait_cycles(40);
    set_run(4'hF);
    wait_firm();
    wait_cycles(60);

    // All stopped at once, samples offered meanwhile
    set_run(4'h0);
    wait_drained();
    read_reg(A_STATUS, data);
    wait_cycles(40);
    set_run(4'hF);
    wait_firm();

    // Stops and starts with gaps and slow responses
    for (int k = 0; k < 20; k++) begin
      for (int n = 0; n < 4; n++) traffic(n, G_REGION, urange(40, 100));
      run = 4'(rnd());
      write_reg(A_CTRL, {28'd0, run}, 4'hF, urange(0, 2), urange(0, 3));
      if (urange(0, 1)) read_reg(A_STATUS, data);
      wait_firm();
      wait_cycles(urange(0, 50));
      if (urange(0, 2) == 0) begin
        wait_cycles(LATENCY + 4);
        read_reg(A_STATUS, data, urange(0, 3));
      end
    end
    set_run(4'h0);
    wait_drained();
    read_reg(A_STATUS, data);
  endtask

  task automatic test_capture();
    logic [31:0] data, first_count, second_count;
    watchdog = 16000;
    start_up();
    load_region();
    copy_to(4'hF);
    write_reg(A_IRQ_STATUS, 32'h1);
    write_reg(A_IRQ_ENABLE, 32'h2);
    set_run(4'b0011);
    wait_firm();
    traffic(0, G_REGION, 100);
    traffic(1, G_REGION, 80);
    traffic(2, G_REGION, 70);
    wait_cycles(50);

    // Armed in the middle of a slot
    arm_capture(1);
    read_reg(A_CAP_CTRL, data);
    read_reg(A_CAPTURE + 16'(16 * 5), data);
    read_reg(A_CAPTURE + 16'h3FFC, data);
    write_reg(A_CAP_CTRL, 32'h100);
    read_reg(A_CAP_CTRL, data);
    read_reg(A_CAP_STATUS, data);
    read_reg(A_STATUS, data);
    wait_capture(3000);
    read_reg(A_IRQ_STATUS, data);
    read_reg(A_CAP_CTRL, data);
    read_reg(A_STATUS, data);
    check_capture(ENTRIES, 20);
    write_reg(A_IRQ_STATUS, 32'h2);

    // Capture of a stopped chain waits, then stops with the chain
    arm_capture(2);
    wait_cycles(100);
    read_reg(A_CAP_STATUS, data);
    set_run(4'b0111);
    wait_firm();
    wait_cycles(150);
    set_run(4'b0011);
    wait_drained();
    read_reg(A_CAP_STATUS, first_count);
    wait_cycles(60);
    read_reg(A_CAP_STATUS, second_count);
    if (first_count[10:0] != second_count[10:0] || second_count[10:0] == 0)
      fail($sformatf("COUNT went from %0d to %0d while the captured chain was stopped", first_count[10:0], second_count[10:0]));
    if (second_count[16] !== 1'b1) fail("capture not active while its chain is stopped");

    // ARM = 0 stops it and keeps COUNT
    write_reg(A_CAP_CTRL, 32'h2);
    read_reg(A_CAP_STATUS, data);
    if (data[10:0] != second_count[10:0]) fail($sformatf("COUNT is %0d after stopping, %0d before", data[10:0], second_count[10:0]));
    cap_count = data[10:0];
    cap_count_known = 1'b1;
    read_reg(A_STATUS, data);
    check_capture(cap_count, 24, 1'b1);
    write_reg(A_CAP_CTRL, 32'h3);
    read_reg(A_CAP_CTRL, data);
    read_reg(A_CAP_STATUS, data);

    // Windows read while every pipeline is idle
    set_run(4'h0);
    traffic_all(G_OFF);
    wait_drained();
    wait_cycles(40);
    for (int k = 0; k < 8; k++) read_reg(A_STAGING + 16'(4 * (33 * k)), data);
    check_capture(cap_count, 4, 1'b1);

    // A fresh capture after one was stopped
    set_run(4'b0001);
    traffic(0, G_REGION, 90);
    wait_firm();
    arm_capture(0);
    wait_capture(3000);
    check_capture(ENTRIES, 4);
  endtask

  task automatic test_clk_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int word;
    watchdog = 16000;
    start_up();
    load_region();
    copy_to(4'hF);
    write_reg(A_IRQ_ENABLE, 32'h3);
    set_run(4'hF);
    wait_firm();
    traffic_all(G_REGION, 100);
    wait_cycles(150);

    // Chains 2 and 3 idle with their pointers moved
    set_run(4'b0011);
    wait_drained();
    if (ptr_i[2] == 0 && ptr_q[2] == 0 && ptr_i[3] == 0 && ptr_q[3] == 0) fail("bench: pointers of chains 2 and 3 did not move");
    arm_capture(0);
    write_reg(A_CAP_CTRL, 32'h100);
    wait_cycles(30);

    // rst_n falls while a staging write awaits its response
    word = 32 * 20 + 20;
    fork
      axi_write(A_STAGING + 16'(4 * word), 32'h1234_5678, 4'hF, 0, 40, resp, done);
      begin
        do @(stepped); while (!wr_pend);
        wait_cycles(2);
        clk_reset_assert();
        wait_cycles(24);
        clk_reset_release();
      end
    join
    stg_known[word] = 1'b0;
    if (!done) fail("write outstanding at rst_n got no response");
    else if (resp !== OKAY && resp !== SLVERR) fail($sformatf("write outstanding at rst_n: response %s", resp_name(resp)));
    wait_until(rst_rise + RESET_LEAVE + 4);

    // Everything at reset values, the windows kept
    read_reg(A_CTRL, data);
    read_reg(A_STATUS, data);
    read_reg(A_COPY, data);
    read_reg(A_CAP_CTRL, data);
    read_reg(A_CAP_STATUS, data);
    read_reg(A_IRQ_STATUS, data);
    read_reg(A_IRQ_ENABLE, data);
    for (int k = 0; k < 6; k++) read_reg(A_STAGING + 16'(4 * (32 * k + k)), data);
    set_run(4'hF);
    wait_firm();
    wait_cycles(120);

    // rst_n during a copy, with a read outstanding
    set_run(4'b0011);
    wait_drained();
    for (int k = 0; k < 8; k++) stage_point(32 * urange(0, 8) + urange(0, 8), rnd());
    write_reg(A_COPY, 32'hC);
    wait_cycles(40);
    fork
      axi_read(A_ID, 4, data, resp, done);
      begin
        do @(stepped); while (!rd_pend);
        wait_cycles(1);
        clk_reset_assert();
        wait_cycles(20);
        clk_reset_release();
      end
    join
    if (!done) fail("read outstanding at rst_n got no response");
    else if (resp !== OKAY && resp !== SLVERR) fail($sformatf("read outstanding at rst_n: response %s", resp_name(resp)));
    else if (resp === OKAY && data !== ID_VALUE) fail($sformatf("read of ID outstanding at rst_n returned %h", data));

    // Offered in the first cycle after rst_n rises
    write_reg(A_IRQ_ENABLE, 32'h2);
    if (tx_accept > rst_rise + RESET_LEAVE + 2)
      fail($sformatf("write offered right after rst_n rose was accepted %0d cycles after the rise", tx_accept - rst_rise));
    read_reg(A_IRQ_ENABLE, data);
    read_reg(A_STATUS, data);
    read_reg(A_CTRL, data);

    // The interrupted copy is repeated
    copy_to(4'hC);
    set_run(4'hF);
    wait_firm();
    wait_cycles(150);
    set_run(4'h0);
    wait_drained();
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    watchdog = 16000;
    start_up();
    load_region();
    copy_to(4'hF);
    write_reg(A_IRQ_ENABLE, 32'h1);
    set_run(4'hF);
    wait_firm();
    traffic_all(G_REGION, 90);
    arm_capture(0);
    wait_cycles(40);

    // axi_rst_n falls while a read awaits RREADY
    fork
      axi_read(A_CTRL, 30, data, resp, done);
      begin
        do @(stepped); while (!rd_pend);
        wait_a();
        axi_rst_n = 1'b0;
        repeat (6) wait_a();
        axi_rst_n = 1'b1;
      end
    join
    if (done) fail("read in progress at axi_rst_n was answered");
    read_reg(A_CTRL, data);
    read_reg(A_IRQ_ENABLE, data);
    read_reg(A_IRQ_STATUS, data);
    read_reg(A_CAP_CTRL, data);
    read_reg(A_STATUS, data);
    for (int k = 0; k < 4; k++) read_reg(A_STAGING + 16'(4 * (32 * k + 2 * k)), data);
    wait_cycles(40);

    // axi_rst_n during a copy, with a write awaiting BREADY
    set_run(4'b0011);
    wait_drained();
    for (int k = 0; k < 8; k++) stage_point(32 * urange(0, 8) + urange(0, 8), rnd());
    write_reg(A_COPY, 32'hC);
    fork
      axi_write(A_IRQ_ENABLE, 32'h1, 4'hF, 0, 30, resp, done);
      begin
        do @(stepped); while (!wr_pend);
        wait_a();
        axi_rst_n = 1'b0;
        repeat (8) wait_a();
        axi_rst_n = 1'b1;
      end
    join
    if (done) fail("write in progress at axi_rst_n was answered");
    write_reg(A_IRQ_ENABLE, 32'h1);
    read_reg(A_COPY, data);

    // axi_rst_n with a write offered and not yet accepted
    fork
      write_reg(A_IRQ_STATUS, 32'h0);
      begin
        wait_a();
        axi_rst_n = 1'b0;
        repeat (5) wait_a();
        axi_rst_n = 1'b1;
      end
    join
    wait_copy();
    wait_capture(3000);
    check_capture(ENTRIES, 8);
    set_run(4'hF);
    wait_firm();
    wait_cycles(150);
    set_run(4'h0);
    wait_drained();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [127:0] entry_before, entry_after;
    logic [1:0] bresp, rresp;
    logic [15:0] unmapped [$];
    logic [3:0] strobes [$];
    watchdog = 16000;
    start_up();

    // Reset values
    for (int k = 0; k < 8; k++) read_reg(16'(4 * k), data);
    expect_reg(A_ID, ID_VALUE);
    expect_reg(16'h0001, ID_VALUE);
    expect_reg(16'h0003, ID_VALUE);
    write_reg(16'h0007, 32'h5);
    read_reg(16'h0006, data);
    write_reg(16'h0005, 32'h0);
    wait_drained();

    // Read-only registers and the capture window
    write_reg(A_ID, 32'hFFFF_FFFF);
    expect_reg(A_ID, ID_VALUE);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(A_CAP_STATUS, 32'hFFFF_FFFF);
    read_reg(A_STATUS, data);
    read_reg(A_CAP_STATUS, data);
    read_entry(7, entry_before);
    write_reg(A_CAPTURE + 16'(16 * 7), 32'hFFFF_FFFF);
    write_reg(A_CAPTURE + 16'(16 * 7 + 12), ~entry_before[127:96]);
    write_reg(16'hBFFC, 32'h0);
    read_entry(7, entry_after);
    if (entry_after !== entry_before) fail("a write to the capture window changed it");

    // Staging words, every address and data bit
    stage_point(0, 32'hFFFF_FFFF);
    stage_point(1023, 32'h0000_0000);
    for (int k = 0; k < 10; k++) stage_point(1 << k, 32'h1 << (3 * k) ^ rnd());
    stage_point(341, 32'hA5A5_5A5A);
    stage_point(682, 32'h5A5A_A5A5);
    for (int p = 0; p < 1024; p++) if (stg_known[p]) read_reg(A_STAGING + 16'(4 * p), data);

    // Unmapped addresses
    unmapped = '{16'h0020, 16'h0024, 16'h003C, 16'h0040, 16'h0104, 16'h0804, 16'h1004, 16'h200C, 16'h3FFC,
                 16'h5000, 16'h5004, 16'h6010, 16'h7FFC, 16'hC000, 16'hC004, 16'hE010, 16'hFFFC};
    foreach (unmapped[k]) begin
      read_reg(unmapped[k], data);
      write_reg(unmapped[k], 32'hFFFF_FFFF);
    end
    for (int k = 0; k < 8; k++) read_reg(16'(4 * k), data);
    read_reg(A_STAGING, data);
    read_reg(A_STAGING + 16'h0FFC, data);
    read_reg(A_STAGING + 16'h0010, data);

    // Partial strobes
    strobes = '{4'hE, 4'h7, 4'h1, 4'h8, 4'h0};
    foreach (strobes[k]) begin
      write_reg(A_CTRL, 32'hF, strobes[k]);
      write_reg(A_COPY, 32'hF, strobes[k]);
      write_reg(A_CAP_CTRL, 32'h103, strobes[k]);
      write_reg(A_IRQ_ENABLE, 32'h3, strobes[k]);
      write_reg(A_IRQ_STATUS, 32'h3, strobes[k]);
      write_reg(A_STAGING + 16'h0010, ~stg[4], strobes[k]);
      write_reg(A_ID, 32'h0, strobes[k]);
    end
    for (int k = 0; k < 8; k++) read_reg(16'(4 * k), data);
    read_reg(A_STAGING + 16'h0010, data);

    // Fields
    write_reg(A_CTRL, 32'hFFFF_FFF0);
    read_reg(A_CTRL, data);
    write_reg(A_CTRL, 32'hFFFF_FFFF);
    read_reg(A_CTRL, data);
    wait_firm();
    read_reg(A_STATUS, data);
    write_reg(A_CTRL, 32'h0000_000A);
    wait_firm();
    read_reg(A_CTRL, data);
    write_reg(A_CTRL, 32'h0);
    wait_drained();
    read_reg(A_STATUS, data);
    write_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_reg(A_IRQ_ENABLE, data);
    write_reg(A_IRQ_ENABLE, 32'hFFFF_FFFC);
    read_reg(A_IRQ_ENABLE, data);
    write_reg(A_CAP_CTRL, 32'hFFFF_FEFF);
    read_reg(A_CAP_CTRL, data);
    write_reg(A_CAP_CTRL, 32'h0000_0001);
    read_reg(A_CAP_CTRL, data);
    write_reg(A_COPY, 32'hFFFF_FFF0);
    read_reg(A_STATUS, data);
    read_reg(A_COPY, data);
    write_reg(A_IRQ_STATUS, 32'hFFFF_FFFF);
    read_reg(A_IRQ_STATUS, data);

    // Channel orders and held responses
    write_reg(A_IRQ_ENABLE, 32'h1, 4'hF, 1, 0);
    read_reg(A_IRQ_ENABLE, data, 2);
    write_reg(A_IRQ_ENABLE, 32'h2, 4'hF, 2, 3);
    read_reg(A_IRQ_ENABLE, data, 5);
    write_reg(A_STAGING + 16'h0014, 32'hC3C3_3C3C, 4'hF, 1, 2);
    write_reg(A_STAGING + 16'h0018, 32'h3C3C_C3C3, 4'hF, 2, 1);
    read_reg(A_STAGING + 16'h0014, data, 1);
    read_reg(A_STAGING + 16'h0018, data, 4);

    // A write and a read offered together
    axi_write_read(A_IRQ_ENABLE, 32'h1, A_IRQ_ENABLE, bresp, rresp, data);
    if (bresp !== OKAY || rresp !== OKAY || data !== 32'h1) fail($sformatf("write and read of IRQ_ENABLE together: %s %s %h", resp_name(bresp), resp_name(rresp), data));
    irq_enable = 2'b01;
    axi_write_read(A_STAGING + 16'h0024, 32'h0F0F_1234, A_STAGING + 16'h0024, bresp, rresp, data);
    if (bresp !== OKAY || rresp !== OKAY || data !== 32'h0F0F_1234) fail($sformatf("write and read of a staging word together: %s %s %h", resp_name(bresp), resp_name(rresp), data));
    stg[9] = 32'h0F0F_1234;
    stg_known[9] = 1'b1;
    axi_write_read(A_IRQ_ENABLE, 32'h0, A_ID, bresp, rresp, data);
    if (bresp !== OKAY || rresp !== OKAY || data !== ID_VALUE) fail($sformatf("write of IRQ_ENABLE and read of ID together: %s %s %h", resp_name(bresp), resp_name(rresp), data));
    irq_enable = 2'b00;
    read_reg(A_IRQ_ENABLE, data);

    // Interrupts
    copy_to(4'hF);
    read_reg(A_IRQ_STATUS, data);
    wait_cycles(20);
    write_reg(A_IRQ_ENABLE, 32'h1);
    wait_cycles(20);
    write_reg(A_IRQ_ENABLE, 32'h2);
    wait_cycles(20);
    set_run(4'h1);
    traffic(0, G_RANDOM, 100);
    wait_firm();
    arm_capture(0);
    wait_capture(3000);
    check_capture(ENTRIES, 4);
    read_reg(A_IRQ_STATUS, data);
    write_reg(A_IRQ_STATUS, 32'h1);
    read_reg(A_IRQ_STATUS, data);
    write_reg(A_IRQ_STATUS, 32'h0);
    read_reg(A_IRQ_STATUS, data);
    wait_cycles(20);
    write_reg(A_IRQ_STATUS, 32'h2);
    read_reg(A_IRQ_STATUS, data);
    write_reg(A_IRQ_ENABLE, 32'h3);
    wait_cycles(20);
    copy_to(4'b1110);
    wait_cycles(20);
    write_reg(A_IRQ_STATUS, 32'hFFFF_FFFF);
    read_reg(A_IRQ_STATUS, data);
    set_run(4'h0);
    traffic(0, G_OFF);
    wait_drained();
    for (int k = 0; k < 8; k++) read_reg(16'(4 * k), data);
  endtask

  task automatic test_random();
    logic [31:0] data;
    logic [3:0] targets;
    int end_at, n, op;
    watchdog = 20000;
    start_up();
    load_region();
    copy_to(4'hF);
    write_reg(A_IRQ_ENABLE, 32'h3);
    for (int k = 0; k < 4; k++) traffic(k, G_REGION, urange(30, 100));
    end_at = cyc + 7000;
    while (cyc < end_at) begin
      op = urange(0, 99);
      n = urange(0, 3);
      if (copy_busy && cyc >= copy_cyc + COPY_MIN) wait_copy();
      else if (cap_active && capture_state() == 2) begin
        wait_capture(3000);
        check_capture(ENTRIES, 6);
      end else if (op < 20) begin
        if (!firm_pending[n] && (copy_state() != 2 || !copy_targets[n]))
          write_reg(A_CTRL, {28'd0, ctrl_q ^ (4'b1 << n)}, 4'hF, urange(0, 2), urange(0, 2));
      end else if (op < 32) begin
        traffic(n, urange(0, 4) == 0 ? G_OFF : G_REGION, urange(20, 100));
      end else if (op < 40) begin
        if (!copy_busy) begin
          targets = '0;
          for (int k = 0; k < 4; k++) if (active_state(k) == 0 && urange(0, 1)) targets[k] = 1'b1;
          if (targets != 0) begin
            for (int k = 0; k < 4; k++) stage_point(32 * urange(0, 8) + urange(0, 8), rnd());
            write_reg(A_COPY, {28'd0, targets});
          end else if (active_state(n) == 1) write_reg(A_COPY, 32'h1 << n);
        end else if (copy_state() == 1) begin
          case (urange(0, 2))
            0: write_reg(A_COPY, 32'h1 << n);
            1: read_reg(A_STAGING + 16'(4 * urange(0, 1023)), data);
            default: write_reg(A_CTRL, {28'd0, ctrl_q | copy_targets});
          endcase
        end
      end else if (op < 48) begin
        if (!cap_active) begin
          if (cap_count_known && urange(0, 1)) begin
            write_reg(A_CAP_CTRL, {30'd0, 2'(n)});
          end
          arm_capture(n);
        end else if (capture_state() == 1 && urange(0, 2) == 0) begin
          write_reg(A_CAP_CTRL, {30'd0, cap_select});
          read_reg(A_CAP_STATUS, data);
          cap_count = data[10:0];
          cap_count_known = 1'b1;
          if (cap_count > 0) check_capture(cap_count, 6);
        end else if (capture_state() == 1) write_reg(A_CAP_CTRL, 32'h100 | n);
      end else if (op < 72) begin
        case (urange(0, 5))
          0: read_reg(A_STAGING + 16'(4 * (32 * urange(0, 8) + urange(0, 8))), data, urange(0, 2));
          1: read_reg(A_CAPTURE + 16'(4 * urange(0, 4095)), data);
          default: read_reg(16'(4 * urange(0, 7)), data, urange(0, 2));
        endcase
      end else if (op < 82) begin
        if (copy_state() != 2) write_reg(A_STAGING + 16'(4 * (32 * urange(0, 8) + urange(0, 8))), rnd(), 4'hF, urange(0, 2), urange(0, 2));
      end else if (op < 90) begin
        if (urange(0, 1)) write_reg(A_IRQ_ENABLE, rnd());
        else write_reg(A_IRQ_STATUS, rnd());
      end else wait_cycles(urange(5, 60));
    end
    traffic_all(G_OFF);
    if (copy_busy) wait_copy();
    set_run(4'h0);
    wait_drained();
    if (cap_active) begin
      write_reg(A_CAP_CTRL, {30'd0, cap_select});
      read_reg(A_CAP_STATUS, data);
    end
    for (int k = 0; k < 8; k++) read_reg(16'(4 * k), data);
  endtask

  task automatic test_decimate();
    logic [31:0] data;
    int n, d, prob;
    watchdog = 400000;
    start_up();
    load_region();
    copy_to(4'hF);
    write_reg(A_IRQ_ENABLE, 32'h2);

    // DECIMATE written while idle
    read_reg(A_CAP_CTRL, data);
    for (d = 0; d < 8; d++) begin
      write_reg(A_CAP_CTRL, cap_word(d % 4, d, 1'b0));
      read_reg(A_CAP_CTRL, data);
    end
    write_reg(A_CAP_CTRL, 32'hFFFF_FEFF);
    read_reg(A_CAP_CTRL, data);
    write_reg(A_CAP_CTRL, cap_word(1, 2, 1'b0), 4'h1);
    read_reg(A_CAP_CTRL, data);

    // Every pair at DECIMATE = 0, armed over a DECIMATE of 5
    set_run(4'hF);
    wait_firm();
    for (n = 0; n < 4; n++) traffic(n, G_REGION, 100 - 10 * n);
    write_reg(A_CAP_CTRL, cap_word(2, 5, 1'b0));
    read_reg(A_CAP_CTRL, data);
    arm_capture(2);
    read_reg(A_CAP_CTRL, data);
    wait_capture(3000);
    check_capture(ENTRIES, 24);
    write_reg(A_IRQ_STATUS, 32'h2);

    // Whole captures at DECIMATE = 1 and 2, at full rate and with bubbles
    for (int k = 0; k < 4; k++) begin
      n = k;
      d = 1 + k % 2;
      prob = (k == 0 || k == 3) ? 100 : 55 + 10 * k;
      for (int m = 0; m < 4; m++) traffic(m, G_REGION, (m == n) ? prob : urange(40, 100));
      arm_capture(n, d);
      read_reg(A_CAP_CTRL, data);
      wait_cycles(300);

      // Refused writes keep the capture's SELECT and DECIMATE
      if (k == 1) begin
        write_reg(A_CAP_CTRL, cap_word(3, 5, 1'b1));
        read_reg(A_CAP_CTRL, data);
        write_reg(A_CAP_CTRL, cap_word(0, 7, 1'b0), 4'h7);
        read_reg(A_CAP_CTRL, data);
        read_reg(A_CAPTURE + 16'h0010, data);
      end

      wait_capture(4 * ENTRIES * (1 << d));
      read_reg(A_CAP_CTRL, data);
      read_reg(A_IRQ_STATUS, data);

      // Every entry, with the chains idle to keep the run short
      traffic_all(G_OFF);
      check_capture(ENTRIES, ENTRIES);
      write_reg(A_IRQ_STATUS, 32'h2);
    end

    // A few entries at DECIMATE = 3 to 7, stamps between neighbours
    for (d = 3; d < 8; d++) begin
      n = d % 4;
      traffic(n, G_REGION, (d == 7) ? 100 : 80);
      arm_capture(n, d);
      wait_count(4);
      stop_capture(cap_word(n, 7 - d, 1'b0));
      read_reg(A_CAP_CTRL, data);
      check_capture(cap_count, ENTRIES);
    end

    traffic_all(G_OFF);
    set_run(4'h0);
    wait_drained();
    read_reg(A_CAP_STATUS, data);
  endtask

  task automatic test_decimate_stop();
    logic [31:0] data, first_count, second_count;
    int pairs, written;
    watchdog = 200000;
    start_up();
    load_region();
    copy_to(4'hF);
    set_run(4'b0001);
    wait_firm();

    // Known contents in the buffer
    traffic(0, G_REGION, 100);
    arm_capture(0);
    wait_capture(3000);
    traffic(0, G_OFF);
    check_capture(ENTRIES, 100);

    // Stops at both phases of the pair count, DECIMATE = 1 at full rate. The stop write is aligned to axi_clk,
    // so the start of traffic moves by one cycle a round to land the stop on an even and on an odd pair.
    for (int round = 0; round < 4; round++) begin
      arm_capture(0, 1);
      wait_cycles(CAPTURE_START + 16);
      wait_a();
      wait_cycles(round);
      traffic(0, G_REGION, 100);
      wait_cycles(60 + 8 * round);
      stop_capture(cap_word(0, 2 + round, 1'b0));
      pairs = 0;
      foreach (accepted[0][k]) if (accepted[0][k].step >= cap_arm_cyc && accepted[0][k].step <= cap_stop_resp) pairs++;
      traffic(0, G_OFF);
      $display("stop at DECIMATE 1, round %0d: COUNT %0d, %0d pairs up to the stop response", round, cap_count, pairs);
      read_reg(A_CAP_CTRL, data);
      read_reg(A_CAP_STATUS, data);
      check_capture(cap_count, ENTRIES);
      check_kept(cap_count, cap_count + 6);
    end

    // Capture of a stopped chain, DECIMATE = 2. The chain then stops for longer than the stamp's span, so two
    // neighbouring entries lie more than 65,536 cycles apart.
    traffic(1, G_REGION, 100);
    wait_cycles(40);
    arm_capture(1, 2);
    wait_cycles(60);
    read_reg(A_CAP_STATUS, data);
    if (data[10:0] != 0) fail($sformatf("COUNT is %0d before the captured chain ran", data[10:0]));
    wait_cycles(60);
    read_reg(A_CAP_STATUS, data);
    set_run(4'b0011);
    wait_firm();
    wait_cycles(153);
    set_run(4'b0001);
    wait_drained();
    read_reg(A_CAP_STATUS, first_count);
    wait_cycles(65536 + 101);
    read_reg(A_CAP_STATUS, second_count);
    if (first_count[10:0] != second_count[10:0] || second_count[10:0] == 0)
      fail($sformatf("COUNT went from %0d to %0d while the captured chain was stopped", first_count[10:0], second_count[10:0]));
    traffic(1, G_REGION, 85);
    set_run(4'b0011);
    wait_firm();
    wait_capture(6 * ENTRIES * 4);
    check_capture(ENTRIES, 160);

    // rst_n during a capture at DECIMATE = 3
    set_run(4'b0110);
    traffic(2, G_REGION, 100);
    wait_firm();
    arm_capture(2, 3);
    wait_cycles(300);
    read_reg(A_CAP_CTRL, data);
    read_reg(A_CAP_STATUS, data);
    written = data[10:0];
    wait_cycles(20);
    clk_reset_assert();
    wait_cycles(12);
    clk_reset_release();
    wait_until(rst_rise + RESET_LEAVE + 4);
    expect_reg(A_CAP_CTRL, 32'h0);
    expect_reg(A_CAP_STATUS, 32'h0);
    read_reg(A_STATUS, data);
    check_capture(written, ENTRIES);
    forget_kept(written);

    // A capture after the reset
    set_run(4'b0100);
    wait_firm();
    arm_capture(2, 1);
    wait_count(20);
    stop_capture(cap_word(2, 1, 1'b0));
    check_capture(cap_count, ENTRIES);

    // axi_rst_n during a capture at DECIMATE = 2, with bubbles
    set_run(4'b1100);
    traffic(3, G_REGION, 75);
    wait_firm();
    arm_capture(3, 2);
    wait_cycles(200);
    wait_a();
    axi_rst_n = 1'b0;
    repeat (6) wait_a();
    axi_rst_n = 1'b1;
    read_reg(A_CAP_CTRL, data);
    read_reg(A_CAP_STATUS, data);
    wait_capture(6 * ENTRIES * 4);
    read_reg(A_CAP_CTRL, data);
    check_capture(ENTRIES, 64);

    traffic_all(G_OFF);
    set_run(4'h0);
    wait_drained();
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("release=%s", release_name)) has_decimate = (release_name != "1.0");
    if ($value$plusargs("seed=%d", seed)) rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int k = 0; k < 8; k++) void'(rnd());
    @(stepped);
    case (test_name)
      "workload", "vectors", "edges", "copy", "stop", "capture", "clk_reset", "axi_reset", "registers", "random", "decimate",
      "decimate_stop": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (release_name != "1.0" && release_name != "1.1") begin
      fail($sformatf("unknown release %s", release_name));
      finish_run();
    end
  end

  task automatic end_test();
    wait_cycles(LATENCY + 8);
    $display("checked %0d codes, %0d AXI responses", checked_codes, responses);
    finish_run();
  endtask

  initial begin
    @(stepped);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "vectors") begin
      test_vectors();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "edges") begin
      test_edges();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "copy") begin
      test_copy();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "stop") begin
      test_stop();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "capture") begin
      test_capture();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "clk_reset") begin
      test_clk_reset();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "axi_reset") begin
      test_axi_reset();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "random") begin
      test_random();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "decimate") begin
      test_decimate();
      end_test();
    end
  end

  initial begin
    @(stepped);
    if (test_name == "decimate_stop") begin
      test_decimate_stop();
      end_test();
    end
  end

endmodule

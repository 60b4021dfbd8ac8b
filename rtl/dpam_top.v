// Bangassou-DPAM top level: four chain partitions, register port, loader and capture
module dpam_top (
  input  wire          clk,
  input  wire          axi_clk,
  input  wire          rst_n,
  input  wire          axi_rst_n,

  input  wire [3:0]    dfe_valid,
  input  wire [191:0]  dfe_sample,
  output wire [3:0]    pa_valid,
  output wire [1167:0] pa_code,

  input  wire          s_axi_awvalid,
  output wire          s_axi_awready,
  input  wire [15:0]   s_axi_awaddr,
  input  wire          s_axi_wvalid,
  output wire          s_axi_wready,
  input  wire [31:0]   s_axi_wdata,
  input  wire [3:0]    s_axi_wstrb,
  output wire          s_axi_bvalid,
  input  wire          s_axi_bready,
  output wire [1:0]    s_axi_bresp,
  input  wire          s_axi_arvalid,
  output wire          s_axi_arready,
  input  wire [15:0]   s_axi_araddr,
  output wire          s_axi_rvalid,
  input  wire          s_axi_rready,
  output wire [31:0]   s_axi_rdata,
  output wire [1:0]    s_axi_rresp,
  output wire          irq,

  input  wire          scan_en,
  input  wire [17:0]   scan_in,
  output wire [17:0]   scan_out
);

  // Reset synchronizers
  wire reset_n;
  wire axi_reset_n;

  dpam_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_n)
  );

  dpam_sync u_axi_reset_sync (
    .clk(axi_clk),
    .d(axi_rst_n),
    .q(axi_reset_n)
  );

  // Register port handshake
  wire        clk_in_reset;
  wire        irq_pending;
  wire        request;
  wire        request_write;
  wire [13:0] request_address;
  wire [31:0] request_data;
  wire        request_strobe_ok;
  wire        ack;
  wire [1:0]  ack_resp;
  wire [31:0] ack_rdata;

  dpam_top_axi u_axi (
    .axi_clk(axi_clk),
    .reset_n(axi_reset_n),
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
    .clk_in_reset(clk_in_reset),
    .irq_pending(irq_pending),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe_ok(request_strobe_ok),
    .ack(ack),
    .ack_resp(ack_resp),
    .ack_rdata(ack_rdata)
  );

  // Registers
  wire [3:0]  ctrl_run;
  wire [3:0]  active;
  wire        copy_start;
  wire [3:0]  copy_start_targets;
  wire        copy_busy;
  wire [3:0]  copy_targets;
  wire [1:0]  capture_select;
  wire [2:0]  capture_decimate;
  wire        capture_arm;
  wire        capture_stop;
  wire        command_pending;
  wire        copy_pending;
  wire        capture_pending;
  wire        capture_active;
  wire        capture_done;
  wire [10:0] capture_count;
  wire        stage_start;
  wire        stage_write;
  wire [9:0]  stage_point;
  wire [31:0] stage_wdata;
  wire        stage_done;
  wire [31:0] stage_rdata;
  wire        capture_read_start;
  wire [11:0] capture_read_word;
  wire        capture_read_done;
  wire [31:0] capture_rdata;

  dpam_top_regs u_regs (
    .clk(clk),
    .reset_n(reset_n),
    .clk_in_reset(clk_in_reset),
    .axi_reset_n(axi_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe_ok(request_strobe_ok),
    .ack(ack),
    .ack_resp(ack_resp),
    .ack_rdata(ack_rdata),
    .irq_pending(irq_pending),
    .ctrl_run(ctrl_run),
    .active(active),
    .copy_start(copy_start),
    .copy_start_targets(copy_start_targets),
    .copy_busy(copy_busy),
    .copy_targets(copy_targets),
    .capture_select(capture_select),
    .capture_decimate(capture_decimate),
    .capture_arm(capture_arm),
    .capture_stop(capture_stop),
    .command_pending(command_pending),
    .capture_active(capture_active),
    .capture_done(capture_done),
    .capture_count(capture_count),
    .stage_start(stage_start),
    .stage_write(stage_write),
    .stage_point(stage_point),
    .stage_wdata(stage_wdata),
    .stage_done(stage_done),
    .stage_rdata(stage_rdata),
    .capture_read_start(capture_read_start),
    .capture_read_word(capture_read_word),
    .capture_read_done(capture_read_done),
    .capture_rdata(capture_rdata)
  );

  assign command_pending = copy_pending | capture_pending;

  // Clock control
  wire [3:0] chain_reset_n;
  wire [3:0] run;
  wire [3:0] clk_en;
  wire       loader_gate_request;
  wire       loader_gate_enable;
  wire       capture_gate_request;
  wire       capture_gate_enable;

  dpam_top_clock_control u_clock_control (
    .clk(clk),
    .reset_n(reset_n),
    .ctrl_run(ctrl_run),
    .copy_busy(copy_busy),
    .copy_targets(copy_targets),
    .loader_gate_request(loader_gate_request),
    .capture_gate_request(capture_gate_request),
    .chain_reset_n(chain_reset_n),
    .clk_in_reset(clk_in_reset),
    .run(run),
    .clk_en(clk_en),
    .active(active),
    .loader_gate_enable(loader_gate_enable),
    .capture_gate_enable(capture_gate_enable)
  );

  // Loader
  wire [3:0]   tbl_valid;
  wire [7:0]   tbl_addr;
  wire [127:0] tbl_data;
  wire [3:0]   tbl_ready;

  dpam_top_loader u_loader (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .gate_enable(loader_gate_enable),
    .gate_request(loader_gate_request),
    .copy_start(copy_start),
    .copy_start_targets(copy_start_targets),
    .copy_busy(copy_busy),
    .copy_pending(copy_pending),
    .copy_targets(copy_targets),
    .stage_start(stage_start),
    .stage_write(stage_write),
    .stage_point(stage_point),
    .stage_wdata(stage_wdata),
    .stage_done(stage_done),
    .stage_rdata(stage_rdata),
    .tbl_valid(tbl_valid),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_ready(tbl_ready)
  );

  // Capture
  wire [3:0]   cap_valid;
  wire [255:0] cap_data;

  dpam_top_capture u_capture (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .gate_enable(capture_gate_enable),
    .gate_request(capture_gate_request),
    .arm(capture_arm),
    .stop(capture_stop),
    .select(capture_select),
    .decimate(capture_decimate),
    .command_pending(capture_pending),
    .capture_active(capture_active),
    .capture_done(capture_done),
    .capture_count(capture_count),
    .run(run),
    .dfe_valid(dfe_valid),
    .dfe_sample(dfe_sample),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .read_start(capture_read_start),
    .read_word(capture_read_word),
    .read_done(capture_read_done),
    .read_data(capture_rdata)
  );

  // Chains
  dpam_chain u_chain0 (
    .clk(clk),
    .rst_n(chain_reset_n[0]),
    .clk_en(clk_en[0]),
    .run(run[0]),
    .dfe_valid(dfe_valid[0]),
    .dfe_sample(dfe_sample[47:0]),
    .pa_valid(pa_valid[0]),
    .pa_code(pa_code[291:0]),
    .tbl_valid(tbl_valid[0]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_ready(tbl_ready[0]),
    .cap_valid(cap_valid[0]),
    .cap_data(cap_data[63:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  dpam_chain u_chain1 (
    .clk(clk),
    .rst_n(chain_reset_n[1]),
    .clk_en(clk_en[1]),
    .run(run[1]),
    .dfe_valid(dfe_valid[1]),
    .dfe_sample(dfe_sample[95:48]),
    .pa_valid(pa_valid[1]),
    .pa_code(pa_code[583:292]),
    .tbl_valid(tbl_valid[1]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_ready(tbl_ready[1]),
    .cap_valid(cap_valid[1]),
    .cap_data(cap_data[127:64]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  dpam_chain u_chain2 (
    .clk(clk),
    .rst_n(chain_reset_n[2]),
    .clk_en(clk_en[2]),
    .run(run[2]),
    .dfe_valid(dfe_valid[2]),
    .dfe_sample(dfe_sample[143:96]),
    .pa_valid(pa_valid[2]),
    .pa_code(pa_code[875:584]),
    .tbl_valid(tbl_valid[2]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_ready(tbl_ready[2]),
    .cap_valid(cap_valid[2]),
    .cap_data(cap_data[191:128]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  dpam_chain u_chain3 (
    .clk(clk),
    .rst_n(chain_reset_n[3]),
    .clk_en(clk_en[3]),
    .run(run[3]),
    .dfe_valid(dfe_valid[3]),
    .dfe_sample(dfe_sample[191:144]),
    .pa_valid(pa_valid[3]),
    .pa_code(pa_code[1167:876]),
    .tbl_valid(tbl_valid[3]),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_ready(tbl_ready[3]),
    .cap_valid(cap_valid[3]),
    .cap_data(cap_data[255:192]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own scan chains 16 (clk) and 17 (axi_clk) are stitched by
  // the scan insertion step.
  assign scan_out[17:16] = 2'b00;

endmodule

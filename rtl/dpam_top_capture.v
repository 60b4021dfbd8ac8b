// Capture buffer
//
// The port samples of every chain, qualified by its run pin, are tapped into
// a delay line that meets the selected chain's cap_data. An armed capture
// numbers the accepted pairs that leave the line and writes every 2^DECIMATE-th
// one, from pair 0, as one entry of four 256x128 SRAMs. All of it sits behind
// the capture gate, which stays open for the whole capture, so the stamp is a
// free-running count offset by the delay of the line.
module dpam_top_capture (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         gate_enable,
  output wire         gate_request,

  input  wire         arm,
  input  wire         stop,
  input  wire [1:0]   select,
  input  wire [2:0]   decimate,
  output wire         command_pending,
  output wire         capture_active,
  output reg          capture_done,
  output reg  [10:0]  capture_count,

  input  wire [3:0]   run,
  input  wire [3:0]   dfe_valid,
  input  wire [191:0] dfe_sample,
  input  wire [3:0]   cap_valid,
  input  wire [255:0] cap_data,

  input  wire         read_start,
  input  wire [11:0]  read_word,
  output reg          read_done,
  output reg  [31:0]  read_data
);

  // Tap plus line stages equal the cap_data delay plus its register.
  localparam LINE = 11;
  localparam [15:0] STAMP_START = 16'hFFF4;

  wire capture_clk;
  wire tick;

  dpam_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  assign tick = gate_enable;

  // Commands held for the gated side
  reg        arm_pending;
  reg        stop_pending;
  reg        access_pending;
  reg        access_returning;
  reg [11:0] access_word;
  reg        active;

  always @(posedge clk) begin
    if (!reset_n) begin
      arm_pending <= 1'b0;
      stop_pending <= 1'b0;
      access_pending <= 1'b0;
      access_returning <= 1'b0;
    end else begin
      arm_pending <= arm | (arm_pending & ~tick);
      stop_pending <= stop | (stop_pending & ~tick);
      access_pending <= read_start | (access_pending & ~tick);
      access_returning <= access_pending & tick;
    end
  end

  always @(posedge clk) begin
    if (read_start) begin
      access_word <= read_word;
    end
  end

  assign command_pending = arm_pending | stop_pending;
  assign capture_active = arm_pending | active;
  assign gate_request = arm_pending | stop_pending | active | access_pending;

  // Sample taps, one per chain
  reg [3:0]   tap_valid;
  reg [191:0] tap_sample;
  reg         tap_flag;

  always @(posedge capture_clk) begin
    if (!reset_n) begin
      tap_valid <= 4'd0;
      tap_flag <= 1'b0;
    end else begin
      tap_valid <= dfe_valid & run;
      tap_flag <= active;
    end
  end

  always @(posedge capture_clk) begin
    tap_sample <= dfe_sample;
  end

  // Delay line
  // Arming clears every flag, so nothing that entered before it is recorded.
  reg  [LINE-1:0]    line_valid;
  reg  [LINE-1:0]    line_flag;
  reg  [48*LINE-1:0] line_sample;
  wire               selected_valid;
  wire [47:0]        selected_sample;
  wire               entry_valid;
  wire [47:0]        entry_sample;

  assign selected_valid = tap_valid[select];
  assign selected_sample = tap_sample[48*select +: 48];

  always @(posedge capture_clk) begin
    if (!reset_n) begin
      line_valid <= {LINE{1'b0}};
      line_flag <= {LINE{1'b0}};
    end else if (arm_pending) begin
      line_valid <= {line_valid[LINE-2:0], selected_valid};
      line_flag <= {LINE{1'b0}};
    end else begin
      line_valid <= {line_valid[LINE-2:0], selected_valid};
      line_flag <= {line_flag[LINE-2:0], tap_flag};
    end
  end

  always @(posedge capture_clk) begin
    line_sample <= {line_sample[48*LINE-49:0], selected_sample};
  end

  assign entry_valid = line_valid[LINE-1] & line_flag[LINE-1];
  assign entry_sample = line_sample[48*LINE-1 -: 48];

  // Decimation
  // The register file's DECIMATE changes on a stopping write while the
  // capture can still record for a cycle, so we keep our own copy from the
  // arm. pair_taken tells whether pair pair_count, the next to leave the
  // line, is recorded, and is set a pair ahead to keep the record path short.
  // The following pair is taken when the low DECIMATE bits of this one are
  // all ones. A stop clears pair_taken, because a pair that leaves the line
  // while the stop takes effect is not counted and would land on entry COUNT.
  reg  [2:0] armed_decimate;
  reg  [6:0] pair_count;
  reg        pair_taken;
  wire [6:0] pair_high_bits;

  assign pair_high_bits = 7'h7F << armed_decimate;

  always @(posedge capture_clk) begin
    if (arm_pending) begin
      armed_decimate <= decimate;
    end
  end

  always @(posedge capture_clk) begin
    if (arm_pending) begin
      pair_count <= 7'd0;
      pair_taken <= 1'b1;
    end else if (stop) begin
      pair_taken <= 1'b0;
    end else if (entry_valid) begin
      pair_count <= pair_count + 7'd1;
      pair_taken <= &(pair_count | pair_high_bits);
    end
  end

  // Corrected samples of the selected chain
  reg [63:0] corrected;

  always @(posedge capture_clk) begin
    if (cap_valid[select]) begin
      corrected <= cap_data[64*select +: 64];
    end
  end

  // Recording state
  reg  [15:0] stamp;
  wire        record;

  assign record = active & entry_valid & pair_taken;

  always @(posedge capture_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      capture_done <= 1'b0;
      capture_count <= 11'd0;
    end else if (arm_pending) begin
      active <= 1'b1;
      capture_done <= 1'b0;
      capture_count <= 11'd0;
    end else if (stop_pending) begin
      active <= 1'b0;
    end else if (record) begin
      active <= (capture_count != 11'd1023);
      capture_done <= (capture_count == 11'd1023);
      capture_count <= capture_count + 11'd1;
    end
  end

  always @(posedge capture_clk) begin
    if (arm_pending) begin
      stamp <= STAMP_START;
    end else begin
      stamp <= stamp + 16'd1;
    end
  end

  // Capture SRAMs
  wire [3:0]   buffer_enable;
  wire [1:0]   access_buffer;
  wire [7:0]   buffer_address;
  wire [127:0] entry;
  wire [511:0] buffer_words;

  assign access_buffer = access_word[11:10];
  assign buffer_enable[0] = active ? record & (capture_count[9:8] == 2'd0) : access_pending & (access_buffer == 2'd0);
  assign buffer_enable[1] = active ? record & (capture_count[9:8] == 2'd1) : access_pending & (access_buffer == 2'd1);
  assign buffer_enable[2] = active ? record & (capture_count[9:8] == 2'd2) : access_pending & (access_buffer == 2'd2);
  assign buffer_enable[3] = active ? record & (capture_count[9:8] == 2'd3) : access_pending & (access_buffer == 2'd3);
  assign buffer_address = active ? capture_count[7:0] : access_word[9:2];
  assign entry = {stamp, corrected, entry_sample};

  dpam_sram_256x128 u_buffer0 (
    .clk(capture_clk),
    .enable(buffer_enable[0]),
    .write(active),
    .addr(buffer_address),
    .wdata(entry),
    .rdata(buffer_words[127:0])
  );

  dpam_sram_256x128 u_buffer1 (
    .clk(capture_clk),
    .enable(buffer_enable[1]),
    .write(active),
    .addr(buffer_address),
    .wdata(entry),
    .rdata(buffer_words[255:128])
  );

  dpam_sram_256x128 u_buffer2 (
    .clk(capture_clk),
    .enable(buffer_enable[2]),
    .write(active),
    .addr(buffer_address),
    .wdata(entry),
    .rdata(buffer_words[383:256])
  );

  dpam_sram_256x128 u_buffer3 (
    .clk(capture_clk),
    .enable(buffer_enable[3]),
    .write(active),
    .addr(buffer_address),
    .wdata(entry),
    .rdata(buffer_words[511:384])
  );

  // Access return
  wire [31:0] access_data;

  assign access_data = buffer_words[128*access_buffer + 32*access_word[1:0] +: 32];

  always @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_done <= access_returning;
      read_data <= access_returning ? access_data : 32'd0;
    end
  end

endmodule

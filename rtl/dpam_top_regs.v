// Register file and access decode on clk
//
// We register each access from the AXI port, decode it and its refusals,
// execute it (a register update, or a staging or capture SRAM access that
// answers a few cycles later) and hold the acknowledge until the request
// falls. An access whose request falls early, or that meets an axi_clk
// reset, finishes without an acknowledge.
module dpam_top_regs (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        clk_in_reset,
  input  wire        axi_reset_n,

  input  wire        request,
  input  wire        request_write,
  input  wire [13:0] request_address,
  input  wire [31:0] request_data,
  input  wire        request_strobe_ok,
  output reg         ack,
  output reg  [1:0]  ack_resp,
  output reg  [31:0] ack_rdata,
  output reg         irq_pending,

  output reg  [3:0]  ctrl_run,
  input  wire [3:0]  active,

  output reg         copy_start,
  output reg  [3:0]  copy_start_targets,
  input  wire        copy_busy,
  input  wire [3:0]  copy_targets,

  output reg  [1:0]  capture_select,
  output reg  [2:0]  capture_decimate,
  output reg         capture_arm,
  output reg         capture_stop,
  input  wire        command_pending,
  input  wire        capture_active,
  input  wire        capture_done,
  input  wire [10:0] capture_count,

  output reg         stage_start,
  output reg         stage_write,
  output reg  [9:0]  stage_point,
  output reg  [31:0] stage_wdata,
  input  wire        stage_done,
  input  wire [31:0] stage_rdata,

  output reg         capture_read_start,
  output reg  [11:0] capture_read_word,
  input  wire        capture_read_done,
  input  wire [31:0] capture_rdata
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] DECODE  = 3'd1;
  localparam [2:0] EXECUTE = 3'd2;
  localparam [2:0] WAIT    = 3'd3;
  localparam [2:0] ACK     = 3'd4;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;
  localparam [1:0] DECERR = 2'b11;

  localparam [2:0] ID         = 3'd0;
  localparam [2:0] CTRL       = 3'd1;
  localparam [2:0] STATUS     = 3'd2;
  localparam [2:0] COPY       = 3'd3;
  localparam [2:0] CAP_CTRL   = 3'd4;
  localparam [2:0] CAP_STATUS = 3'd5;
  localparam [2:0] IRQ_STATUS = 3'd6;
  localparam [2:0] IRQ_ENABLE = 3'd7;

  localparam [31:0] ID_VALUE = 32'h4450_4D31;

  reg  [2:0]  state;
  reg         aborted;
  reg         axi_reset_seen;

  reg         command_write;
  reg  [13:0] command_address;
  reg  [31:0] command_data;
  reg         command_strobe_ok;

  reg  [1:0]  decode_response;
  reg         decode_register_write;
  reg         decode_register_read;
  reg         decode_staging;
  reg         decode_capture;

  reg  [1:0]  irq_status;
  reg  [1:0]  irq_enable;

  // The axi_clk domain reset flag, sampled on clk
  always @(posedge clk) begin
    if (!reset_n) begin
      axi_reset_seen <= 1'b0;
    end else begin
      axi_reset_seen <= ~axi_reset_n;
    end
  end

  // Register views
  wire [3:0]  copy_targets_visible;
  wire [31:0] status_value;
  wire [31:0] cap_ctrl_value;
  wire [31:0] cap_status_value;

  assign copy_targets_visible = copy_busy ? copy_targets : 4'd0;
  assign status_value = {14'd0, capture_done, capture_active, 4'd0, copy_targets_visible, 3'd0, copy_busy, active};
  assign cap_ctrl_value = {23'd0, capture_active, 1'd0, capture_decimate, 2'd0, capture_select};
  assign cap_status_value = {14'd0, capture_done, capture_active, 5'd0, capture_count};

  reg [31:0] register_value;

  always @* begin
    case (command_address[2:0])
      ID:         register_value = ID_VALUE;
      CTRL:       register_value = {28'd0, ctrl_run};
      STATUS:     register_value = status_value;
      COPY:       register_value = {28'd0, copy_targets_visible};
      CAP_CTRL:   register_value = cap_ctrl_value;
      CAP_STATUS: register_value = cap_status_value;
      IRQ_STATUS: register_value = {30'd0, irq_status};
      default:    register_value = {30'd0, irq_enable};
    endcase
  end

  // Address map
  wire in_registers;
  wire in_staging;
  wire in_capture;

  assign in_registers = (command_address[13:3] == 11'd0);
  assign in_staging = (command_address[13:10] == 4'b0100);
  assign in_capture = (command_address[13:12] == 2'b10);

  // Refusals
  wire [3:0] write_run;
  wire [3:0] write_targets;
  wire       write_arm;
  wire [2:0] write_decimate;
  reg        register_write_refused;

  assign write_run = command_data[3:0];
  assign write_targets = command_data[3:0];
  assign write_arm = command_data[8];
  assign write_decimate = command_data[6:4];

  always @* begin
    case (command_address[2:0])
      ID:         register_write_refused = 1'b1;
      CTRL:       register_write_refused = |(write_run & copy_targets_visible);
      STATUS:     register_write_refused = 1'b1;
      COPY:       register_write_refused = (write_targets != 4'd0) & (copy_busy | (|(write_targets & active)));
      CAP_CTRL:   register_write_refused = write_arm & capture_active;
      CAP_STATUS: register_write_refused = 1'b1;
      default:    register_write_refused = 1'b0;
    endcase
  end

  wire staging_refused;
  wire capture_refused;
  wire bad_strobe;

  assign staging_refused = copy_busy;
  assign capture_refused = command_write | capture_active;
  assign bad_strobe = command_write & ~command_strobe_ok;

  // Handshake and sequencing
  // A register write is acknowledged only after the copy or capture command
  // it issued has been taken behind its clock gate, so the command is in
  // effect before the master sees the response.
  wire withdrawn;
  wire command_busy;
  wire waits;
  wire finishing;

  assign withdrawn = ~request | axi_reset_seen;
  assign command_busy = copy_start | capture_arm | capture_stop | command_pending;
  assign waits = decode_register_write | decode_staging | decode_capture;
  assign finishing = (state == EXECUTE && !waits) || (state == WAIT && (stage_done || capture_read_done || (decode_register_write && !command_busy)));

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (request && !axi_reset_seen && !clk_in_reset) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          aborted <= aborted | withdrawn;
          state <= EXECUTE;
        end
        EXECUTE, WAIT: begin
          aborted <= aborted | withdrawn;
          if (finishing && (aborted || withdrawn)) begin
            state <= IDLE;
          end else if (finishing) begin
            ack <= 1'b1;
            state <= ACK;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          if (withdrawn) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
      command_strobe_ok <= request_strobe_ok;
    end
  end

  // Decode
  always @(posedge clk) begin
    if (!reset_n) begin
      decode_response <= OKAY;
      decode_register_write <= 1'b0;
      decode_register_read <= 1'b0;
      decode_staging <= 1'b0;
      decode_capture <= 1'b0;
    end else if (state == DECODE) begin
      decode_register_write <= 1'b0;
      decode_register_read <= 1'b0;
      decode_staging <= 1'b0;
      decode_capture <= 1'b0;
      if (in_registers && !command_write) begin
        decode_response <= OKAY;
        decode_register_read <= 1'b1;
      end else if (in_registers && (bad_strobe || register_write_refused)) begin
        decode_response <= SLVERR;
      end else if (in_registers) begin
        decode_response <= OKAY;
        decode_register_write <= 1'b1;
      end else if (in_staging && (bad_strobe || staging_refused)) begin
        decode_response <= SLVERR;
      end else if (in_staging) begin
        decode_response <= OKAY;
        decode_staging <= 1'b1;
      end else if (in_capture && capture_refused) begin
        decode_response <= SLVERR;
      end else if (in_capture) begin
        decode_response <= OKAY;
        decode_capture <= 1'b1;
      end else begin
        decode_response <= DECERR;
      end
    end
  end

  // Acknowledge payload
  always @(posedge clk) begin
    if (!reset_n) begin
      ack_resp <= OKAY;
      ack_rdata <= 32'd0;
    end else if (state == EXECUTE) begin
      ack_resp <= decode_response;
      ack_rdata <= decode_register_read ? register_value : 32'd0;
    end else if (state == WAIT && stage_done) begin
      ack_rdata <= stage_rdata;
    end else if (state == WAIT && capture_read_done) begin
      ack_rdata <= capture_rdata;
    end
  end

  // Register writes
  wire execute_write;

  assign execute_write = (state == EXECUTE) & decode_register_write;

  always @(posedge clk) begin
    if (!reset_n) begin
      ctrl_run <= 4'd0;
    end else if (execute_write && command_address[2:0] == CTRL) begin
      ctrl_run <= write_run;
    end
  end

  wire copy_write;

  assign copy_write = execute_write && command_address[2:0] == COPY && write_targets != 4'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      copy_start <= 1'b0;
    end else begin
      copy_start <= copy_write;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      copy_start_targets <= 4'd0;
    end else if (copy_write) begin
      copy_start_targets <= write_targets;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      capture_select <= 2'd0;
      capture_decimate <= 3'd0;
      capture_arm <= 1'b0;
      capture_stop <= 1'b0;
    end else if (execute_write && command_address[2:0] == CAP_CTRL) begin
      capture_select <= command_data[1:0];
      capture_decimate <= write_decimate;
      capture_arm <= write_arm;
      capture_stop <= ~write_arm;
    end else begin
      capture_arm <= 1'b0;
      capture_stop <= 1'b0;
    end
  end

  // Interrupts
  // An event sets its bit in the same cycle as a clearing write, so the
  // event is never lost.
  reg  copy_busy_seen;
  reg  capture_done_seen;
  wire copy_done_event;
  wire capture_done_event;
  wire [1:0] irq_clear;

  assign copy_done_event = copy_busy_seen & ~copy_busy;
  assign capture_done_event = capture_done & ~capture_done_seen;
  assign irq_clear = (execute_write && command_address[2:0] == IRQ_STATUS) ? command_data[1:0] : 2'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      copy_busy_seen <= 1'b0;
      capture_done_seen <= 1'b0;
    end else begin
      copy_busy_seen <= copy_busy;
      capture_done_seen <= capture_done;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 2'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {capture_done_event, copy_done_event};
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= 2'd0;
    end else if (execute_write && command_address[2:0] == IRQ_ENABLE) begin
      irq_enable <= command_data[1:0];
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // Staging and capture window accesses
  // Point (x, y) is word 32 * y + x of the window.
  always @(posedge clk) begin
    if (!reset_n) begin
      stage_start <= 1'b0;
      capture_read_start <= 1'b0;
    end else begin
      stage_start <= (state == EXECUTE) & decode_staging;
      capture_read_start <= (state == EXECUTE) & decode_capture;
    end
  end

  always @(posedge clk) begin
    if (state == EXECUTE) begin
      stage_write <= command_write;
      stage_point <= command_address[9:0];
      stage_wdata <= command_data;
      capture_read_word <= command_address[11:0];
    end
  end

endmodule

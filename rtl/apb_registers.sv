// APB slave in the pclk domain with the APB-side registers and the request side of the crossing.
module apb_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CROSSING
  input  logic        core_running,      // core domain out of reset
  input  logic        core_reset_pin_n,  // the core reset at its pin, asynchronous
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_index,
  output logic [2:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = 32'h5643_4C02;

  logic [31:0] scratch;
  logic        core_up;
  logic        core_released;
  logic        core_pin_high;
  logic        acknowledge_synced;
  logic        waiting;
  logic        start;
  logic        aligned;
  logic        apb_side;
  logic        core_side;
  logic        core_read_only;
  logic [31:0] apb_read_data;
  logic        apb_side_error;
  logic        start_core;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        read_data_clk;
  logic        scratch_clk;

  // SYNCHRONIZERS
  // The core counts as up once its own reset has ended, and as down as soon
  // as its reset pin falls, so that an access waiting in the crossing learns
  // of a core reset without the core synchronizer's delay. Both synchronizers
  // keep sampling through an APB reset, so that a core-side access started
  // as the APB logic leaves reset sees the core's state.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_released)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_reset_pin_n),
    .q     (core_pin_high)
  );

  assign core_up = core_released && core_pin_high;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // DECODE
  // A transfer starts in its setup phase, or in its access phase when the
  // setup phase fell into the last cycles of an APB reset.
  assign start          = psel && !pready && !waiting;
  assign aligned        = (paddr[1:0] == 2'b00);
  assign apb_side       = aligned && (paddr[11:4] == 8'h00) && (paddr[3:2] != 2'b11);
  assign core_side      = aligned && (paddr[11:5] == 7'b0001000) && (paddr[4:2] != 3'd7);
  assign core_read_only = (paddr[4:2] == 3'd0) || (paddr[4:2] == 3'd3) || (paddr[4:2] == 3'd4) || (paddr[4:2] == 3'd6);

  always_comb begin
    case (paddr[3:2])
      2'd0:    apb_read_data = ID_VALUE;
      2'd1:    apb_read_data = scratch;
      default: apb_read_data = {31'd0, core_up};
    endcase
  end

  assign apb_side_error = pwrite && (paddr[3:2] != 2'd1);
  assign start_core     = start && core_side && !(pwrite && core_read_only) && core_up;

  // TRANSFERS
  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    if (start) begin
      if (apb_side) begin
        respond       = 1'b1;
        respond_error = apb_side_error;
        respond_data  = pwrite ? 32'd0 : apb_read_data;
      end else if (!start_core) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end
    end else if (waiting) begin
      if (!core_up) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end else if (request && acknowledge_synced) begin
        respond       = 1'b1;
        respond_error = response_error;
        respond_data  = (request_write || response_error) ? 32'd0 : response_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      waiting       <= 1'b0;
      request       <= 1'b0;
    end else begin
      if (respond) begin
        pready  <= 1'b1;
        pslverr <= respond_error;
      end else if (psel && penable && pready) begin
        pready  <= 1'b0;
        pslverr <= 1'b0;
      end
      if (start_core) begin
        waiting <= 1'b1;
      end else if (respond) begin
        waiting <= 1'b0;
        request <= 1'b0;
      end else if (waiting && !request && !acknowledge_synced) begin
        request <= 1'b1;
      end
    end
  end

  // The held request has no reset, so an APB reset cannot change it while
  // the core may still be sampling it.
  always_ff @(posedge clk) begin
    if (start_core) begin
      request_write <= pwrite;
      request_index <= paddr[4:2];
      request_data  <= pwdata[2:0];
    end
  end

  // READ DATA AND SCRATCH
  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (respond || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= respond_data;
    end
  end

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      ((start && apb_side && pwrite && (paddr[3:2] == 2'd1)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= pwdata;
    end
  end

endmodule

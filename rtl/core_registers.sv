// Core-side APB registers, error recording and the BIST start.
module core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ACCESS FROM THE CROSSING
  input  logic        access,
  input  logic        access_write,
  input  logic [2:0]  access_index,       // address bits 4:2 above 0x100
  input  logic [2:0]  access_data,        // write data bits 2:0
  output logic [31:0] read_data,
  output logic        access_error,

  // STATUS
  input  logic [3:0]  unit_active,
  input  logic        dma_active,
  input  logic        broadcast_active,
  input  logic        drained,
  input  logic [3:0]  queue_words,

  // ERRORS AND SYNC
  input  logic        decode_error,
  input  logic        dma_error,
  input  logic        dma_error_store,
  input  logic [3:0]  unit_error,
  input  logic        sync_done,
  input  logic [15:0] sync_tag,
  output logic [2:0]  new_errors,
  output logic        irq,

  // MEMORY BIST
  output logic        bist_accept,
  output logic        bist_start,
  output logic        bist_running,
  input  logic        bist_complete,
  input  logic [4:0]  bist_fail_groups
);

  localparam logic [2:0] INDEX_STATUS      = 3'd0;
  localparam logic [2:0] INDEX_IRQ_STATUS  = 3'd1;
  localparam logic [2:0] INDEX_IRQ_ENABLE  = 3'd2;
  localparam logic [2:0] INDEX_ERROR       = 3'd3;
  localparam logic [2:0] INDEX_DONE_TAG    = 3'd4;
  localparam logic [2:0] INDEX_BIST_CTRL   = 3'd5;
  localparam logic [2:0] INDEX_BIST_STATUS = 3'd6;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [3:0]  error_code;
  logic [1:0]  error_unit;
  logic [7:0]  error_count;
  logic [3:0]  new_code;
  logic [1:0]  new_unit;
  logic [8:0]  count_sum;
  logic [15:0] done_tag;
  logic [15:0] done_count;
  logic        bist_done;
  logic        bist_fail;
  logic [4:0]  bist_groups;
  logic        bist_request;
  logic        done_clk;

  // WRITES
  assign irq_clear    = (access && access_write && (access_index == INDEX_IRQ_STATUS)) ? access_data : 3'd0;
  assign bist_request = access && access_write && (access_index == INDEX_BIST_CTRL) && access_data[0];
  assign bist_accept  = bist_request && drained && !bist_running;
  assign access_error = bist_request && !bist_accept;

  // ERROR RECORDING
  // Errors of one cycle are registered first and then all counted, and the
  // lowest code is the one kept. With code 4 the lowest reporting unit's number
  // goes with it; with any other code the unit number is 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_errors <= '0;
      new_code   <= '0;
      new_unit   <= '0;
    end else begin
      new_errors <= {2'd0, decode_error} + {2'd0, dma_error}
                  + {2'd0, unit_error[0]} + {2'd0, unit_error[1]}
                  + {2'd0, unit_error[2]} + {2'd0, unit_error[3]};
      new_unit   <= 2'd0;
      if (decode_error) begin
        new_code <= 4'd1;
      end else if (dma_error) begin
        new_code <= dma_error_store ? 4'd3 : 4'd2;
      end else if (|unit_error) begin
        new_code <= 4'd4;
        if (unit_error[0]) begin
          new_unit <= 2'd0;
        end else if (unit_error[1]) begin
          new_unit <= 2'd1;
        end else if (unit_error[2]) begin
          new_unit <= 2'd2;
        end else begin
          new_unit <= 2'd3;
        end
      end else begin
        new_code <= 4'd0;
      end
    end
  end

  assign count_sum = (irq_clear[1] ? 9'd0 : {1'b0, error_count}) + {6'd0, new_errors};
  assign irq_set   = {bist_complete, new_errors != 3'd0, sync_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      error_code  <= '0;
      error_unit  <= '0;
      error_count <= '0;
    end else begin
      irq_status  <= (irq_status & ~irq_clear) | irq_set;
      error_count <= count_sum[8] ? 8'd255 : count_sum[7:0];
      if (irq_clear[1] || (error_code == 4'd0)) begin
        error_code <= new_code;
        error_unit <= new_unit;
      end
      if (access && access_write && (access_index == INDEX_IRQ_ENABLE)) begin
        irq_enable <= access_data;
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // DONE TAG
  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (sync_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!rst_n) begin
      done_tag   <= '0;
      done_count <= '0;
    end else begin
      done_tag   <= sync_tag;
      done_count <= done_count + 1'b1;
    end
  end

  // BIST STATUS
  // Done and the fail bits change at one edge, so every read sees them final together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start   <= 1'b0;
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      bist_groups  <= '0;
    end else begin
      bist_start <= bist_accept;
      if (bist_accept) begin
        bist_running <= 1'b1;
        bist_done    <= 1'b0;
        bist_fail    <= 1'b0;
        bist_groups  <= '0;
      end else if (bist_complete) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b1;
        bist_fail    <= |bist_fail_groups;
        bist_groups  <= bist_fail_groups;
      end
    end
  end

  // READS
  always_comb begin
    case (access_index)
      INDEX_STATUS:      read_data = {20'd0, queue_words, drained && !bist_running, bist_running, broadcast_active, dma_active, unit_active};
      INDEX_IRQ_STATUS:  read_data = {29'd0, irq_status};
      INDEX_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
      INDEX_ERROR:       read_data = {8'd0, error_count, 10'd0, error_unit, error_code};
      INDEX_DONE_TAG:    read_data = {done_count, done_tag};
      INDEX_BIST_STATUS: read_data = {24'd0, bist_groups, bist_fail, bist_done, bist_running};
      default:           read_data = 32'd0;
    endcase
  end

endmodule

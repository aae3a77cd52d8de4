// MBIST March engine

module iowc_mbist_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,

  // MBIST bus
  output logic       mbist_en,
  output logic       mbist_we,
  output logic       mbist_re,
  output logic [7:0] mbist_addr,
  output logic [2:0] mbist_bg,
  output logic       mbist_inv,
  output logic       mbist_clear
);

  // Cycles from the last operation on the bus to its result in the wrapper's fail flag
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic [2:0] background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [1:0] drain_count;

  // Decode the March element
  logic single;
  logic descending;
  logic read_value;
  logic operation_read;
  logic operation_value;
  logic last_operation;
  logic last_address;
  logic last_element;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign operation_read = (element != 3'd0) & ~second;
  assign operation_value = second ? ~read_value : read_value;
  assign last_operation = single | second;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element = element == 3'd5;

  // Pick the element after this one; the 6N March on backgrounds 1 to 7 skips elements 2 and 3
  logic [2:0] next_element;

  always_comb begin
    next_element = element + 3'd1;
    if ((element == 3'd1) & (background != 3'd0)) begin
      next_element = 3'd4;
    end
  end

  // Step the sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      background <= 3'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MARCH;
            background <= 3'd0;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          if (!last_operation) begin
            second <= 1'b1;
          end else if (!last_address) begin
            second <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (!last_element) begin
            second <= 1'b0;
            element <= next_element;
            address <= ((next_element == 3'd3) | (next_element == 3'd4)) ? 8'd255 : 8'd0;
          end else if (background != 3'd7) begin
            second <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            background <= background + 3'd1;
          end else begin
            phase <= DRAIN;
            drain_count <= 2'(DRAIN_CYCLES - 1);
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Register the bus and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      mbist_en <= 1'b0;
      mbist_we <= 1'b0;
      mbist_re <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_bg <= 3'd0;
      mbist_inv <= 1'b0;
      // Clear the results while in reset, so the fail flags are known before any run
      mbist_clear <= 1'b1;
    end else begin
      mbist_clear <= 1'b0;
      mbist_we <= 1'b0;
      mbist_re <= 1'b0;

      // Start with one clear cycle
      if ((phase == IDLE) & start) begin
        busy <= 1'b1;
        done <= 1'b0;
        mbist_en <= 1'b1;
        mbist_clear <= 1'b1;
      end

      // Issue the operation
      if (phase == MARCH) begin
        mbist_we <= ~operation_read;
        mbist_re <= operation_read;
        mbist_addr <= address;
        mbist_bg <= background;
        mbist_inv <= operation_value;
      end

      // Finish when the last comparison has reached the fail flags
      if ((phase == DRAIN) & (drain_count == 2'd0)) begin
        busy <= 1'b0;
        done <= 1'b1;
        mbist_en <= 1'b0;
      end
    end
  end

endmodule

// Tag initialization and MBIST

module iowc_bank_test (
  input  logic                clk,
  input  logic                reset_n,

  // Requests from the top
  input  logic                start,
  input  logic [2:0]          select,
  input  logic [8:0]          select_bit,

  // MBIST bus
  output logic                mbist_en,
  output logic                mbist_we,
  output logic                mbist_re,
  output logic [7:0]          mbist_addr,
  output logic [2:0]          mbist_bg,
  output logic                mbist_inv,
  output logic                mbist_clear,

  // Wrapper results: data columns 0 to 3, then the tag
  input  logic [4:0]          fail,
  input  logic [4:0][7:0]     fail_addr,
  input  logic [3:0][127:0]   data_fail_data,
  input  logic [255:0]        tag_fail_data,

  // Tag initialization
  output logic                init_write,
  output logic [5:0]          init_set,

  // Status
  output logic                ready,
  output logic                grant,
  output logic                done,
  output logic [4:0]          fail_flags,
  output logic                result_bit
);

  typedef enum logic [1:0] {
    INIT,
    READY,
    TEST
  } state_t;

  state_t     state;
  logic [5:0] counter;
  logic       granted;
  logic       engine_busy;
  logic       engine_done;

  iowc_mbist_engine u_engine (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (start),
    .busy        (engine_busy),
    .done        (engine_done),
    .mbist_en    (mbist_en),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_addr  (mbist_addr),
    .mbist_bg    (mbist_bg),
    .mbist_inv   (mbist_inv),
    .mbist_clear (mbist_clear)
  );

  // Write every set invalid after reset and after each MBIST run, then open the credits once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= INIT;
      counter <= 6'd0;
      granted <= 1'b0;
      grant <= 1'b0;
    end else begin
      grant <= 1'b0;
      if (start) begin
        state <= TEST;
      end else begin
        case (state)
          INIT: begin
            counter <= counter + 1'b1;
            if (counter == 6'd63) begin
              state <= READY;
              granted <= 1'b1;
              grant <= ~granted;
            end
          end

          TEST: begin
            counter <= 6'd0;
            if (!engine_busy) begin
              state <= INIT;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign init_write = state == INIT;
  assign init_set = counter;
  assign ready = state == READY;

  // Register the status for the pins
  always_ff @(posedge clk) begin
    done <= engine_done;
    fail_flags <= fail;
  end

  // Select one result bit of one macro: {read data, address}
  logic [4:0] macro_bits;

  logic [263:0] tag_result;

  assign tag_result = {tag_fail_data, fail_addr[4]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [135:0] result;
      result = {data_fail_data[k], fail_addr[k]};
      macro_bits[k] = (select_bit < 9'd136) ? result[select_bit[7:0]] : 1'b0;
    end
    macro_bits[4] = (select_bit < 9'd264) ? tag_result[select_bit] : 1'b0;
  end

  always_ff @(posedge clk) begin
    result_bit <= (select < 3'd5) ? macro_bits[select] : 1'b0;
  end

endmodule

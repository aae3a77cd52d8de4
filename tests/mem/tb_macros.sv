// Macro model testbench

module tb_macros;

  logic finished [4];
  int   errors [4];
  string names [4] = '{"fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"};

  ram_model_check #(.DEPTH(256), .WIDTH(128), .NAME("fakeram_256x128")) u_ram_256x128 (.finished(finished[0]), .errors(errors[0]));
  ram_model_check #(.DEPTH(64), .WIDTH(256), .NAME("fakeram7_64x256")) u_ram_64x256 (.finished(finished[1]), .errors(errors[1]));
  regfile_model_check #(.DEPTH(64), .WIDTH(64), .NAME("fakeregfile_64x64")) u_regfile_64x64 (.finished(finished[2]), .errors(errors[2]));
  regfile_model_check #(.DEPTH(128), .WIDTH(64), .NAME("fakeregfile_128x64")) u_regfile_128x64 (.finished(finished[3]), .errors(errors[3]));

  initial begin
    wait (finished[0] & finished[1] & finished[2] & finished[3]);
    for (int m = 0; m < 4; m++) begin
      if (errors[m] == 0) begin
        $display("PASS model %s", names[m]);
      end else begin
        $display("FAIL model %s: %0d errors", names[m], errors[m]);
      end
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("FAIL model test timed out");
    $finish;
  end

endmodule

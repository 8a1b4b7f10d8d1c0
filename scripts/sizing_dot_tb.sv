module sizing_dot_tb;

  parameter int TERMS = 5;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  valid = 1'b0;
  logic [TERMS-1:0][7:0] fixed;
  logic [TERMS-1:0][7:0] moved;
  logic                  dot_valid;
  logic signed [18:0]    dot;
  int                    expected [$];
  int                    errors = 0;
  int                    checked = 0;

  lane_corr_dot #(.TERMS(TERMS), .WIDTH(19)) u_dot (
    .clk,
    .rst_n,
    .scan_en  (1'b0),
    .valid,
    .fixed,
    .moved,
    .dot_valid,
    .dot
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    if (dot_valid) begin
      if (expected.size() == 0 || dot !== 19'(expected.pop_front()))
        errors++;
      checked++;
    end
  end

  // the corners of the int8 range first, then random rows
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int n = 0; n < 2000; n++) begin
      int sum;
      @(posedge clk);
      sum = 0;
      for (int k = 0; k < TERMS; k++) begin
        fixed[k] <= n < 4 ? 8'h80 : 8'($urandom);
        moved[k] <= n < 2 ? 8'h80 : n < 4 ? 8'h7f : 8'($urandom);
      end
      #1;
      for (int k = 0; k < TERMS; k++)
        sum += $signed(fixed[k]) * $signed(moved[k]);
      expected.push_back(sum);
      valid <= 1'b1;
    end
    @(posedge clk);
    valid <= 1'b0;
    repeat (6) @(posedge clk);
    if (errors == 0 && checked == 2000)
      $display("PASS TERMS %0d: %0d dot products", TERMS, checked);
    else
      $display("FAIL TERMS %0d: %0d of %0d dot products wrong", TERMS, errors, checked);
    $finish;
  end

endmodule

// =============================================================================
// txe_model_check.sv : model arithmetic against the rational reference
// =============================================================================

module txe_model_check;
  import txe_model::*;

  localparam int LIMIT = 200000;

  bit [111:0] vector [0:LIMIT];
  string      path;
  int         count;
  int         failures;
  bit [31:0]  acc;
  bit [15:0]  a;
  bit [15:0]  b;
  bit [31:0]  expected_fma;
  bit [15:0]  expected_drain;
  bit [31:0]  seen_fma;
  bit [15:0]  seen_drain;

  initial begin
    failures = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("MODEL CHECK FAIL: no +vectors=FILE given");
      $finish;
    end
    $readmemh(path, vector);
    count = int'(vector[0]);
    if (count <= 0 || count > LIMIT) begin
      $display("MODEL CHECK FAIL: %s holds no vectors", path);
      $finish;
    end

    for (int index = 1; index <= count; index++) begin
      {acc, a, b, expected_fma, expected_drain} = vector[index];
      seen_fma   = fma(acc, a, b);
      seen_drain = to_bf16(acc);
      if (seen_fma !== expected_fma || seen_drain !== expected_drain) begin
        failures++;
        if (failures <= 10)
          $display("mismatch: acc %08h a %04h b %04h: fma %08h expected %08h, drain %04h expected %04h",
                   acc, a, b, seen_fma, expected_fma, seen_drain, expected_drain);
      end
    end

    if (failures == 0)
      $display("MODEL CHECK PASS: %0d vectors", count);
    else
      $display("MODEL CHECK FAIL: %0d of %0d vectors", failures, count);
    $finish;
  end

endmodule

// ============================================================================
// unit_report_pkg.sv
// Check counting and result lines for unit testbenches
// ============================================================================

package unit_report_pkg;

  int    passed;
  int    failed;
  string perturb_name;
  bit    perturb_used;

  function automatic void start(string unit_name);
    if (!$value$plusargs("perturb=%s", perturb_name)) perturb_name = "";
    $display("unit %s", unit_name);
    if (perturb_name != "") $display("perturbing expected value of %s", perturb_name);
  endfunction

  // A selftest run names one check with +perturb=NAME. Its expected value is
  // then changed once, so the check must fail.
  function automatic bit perturbed(string name);
    if (perturb_name == "" || perturb_used || name != perturb_name) return 1'b0;
    perturb_used = 1'b1;
    return 1'b1;
  endfunction

  function automatic void check(string name, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  function automatic void check_eq(string name, logic [63:0] got, logic [63:0] want);
    if (perturbed(name)) want = want ^ 64'd1;
    check(name, got === want, $sformatf("got 0x%0h, expected 0x%0h", got, want));
  endfunction

  // An unused perturbation is a broken selftest, so it counts as a failure
  function automatic void finish();
    if (perturb_name != "" && !perturb_used)
      check($sformatf("perturbation %s reached", perturb_name), 1'b0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "unit test failed");
    $finish;
  endfunction

endpackage

// Reset synchroniser with asynchronous assertion and synchronous release.
module pwo_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_qn;
  logic second_qn;

  // The cell has QN only. RESETN presets the stored state and SETN clears it, so the first stage
  // takes rst_n on RESETN (QN high) and the second on SETN (QN low).
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  // SCAN BYPASS
  assign rst_sync_n = scan_mode ? rst_n : second_qn;

endmodule

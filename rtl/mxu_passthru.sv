// Write-back bus register stage

module mxu_passthru (
  input  logic          clk,
  input  logic [1039:0] pt_in,
  output logic [1039:0] pt_out
);

  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule

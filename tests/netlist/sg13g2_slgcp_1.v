// Scan clock gate of the kit, which Yosys read_liberty leaves out

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

// PLL cascade and system reset
//
// PLL C makes 105.6 MHz from the 24 MHz oscillator, because 105.6 and
// 211.2 MHz cannot share a VCO with a phase detector of 10 MHz or more when
// fed from 24 MHz directly. PLL A then makes clk_pix and clk_tx from one VCO,
// phase aligned. PLL B makes clk_sdr and the shifted SDRAM pin clock.
module clock_gen (
  (* noglobal *)
  input  logic clk_osc,
  input  logic rst_n,
  output logic clk_pix,
  output logic clk_tx,
  output logic clk_sdr,
  output logic clk_sdr_shift,
  output logic rst_sys
);
  logic clk_ref;
  logic fb_c, fb_a, fb_b;
  logic lock_c, lock_a, lock_b;

  // PLL C: 24 MHz -> 105.6 MHz, VCO 528 MHz, internal feedback from CLKOS at 264 MHz
  // nextpnr ignores an LPF LOCATE on a PLL, so the BEL puts PLL C on the
  // oscillator's dedicated input and the other two where their inputs route.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(11), .FEEDBK_PATH("INT_OS"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
  ) u_pll_c (
    .CLKI(clk_osc), .CLKFB(fb_c), .CLKINTFB(fb_c), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_ref), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_c), .INTLOCK(), .REFCLK()
  );

  // PLL A: 105.6 MHz -> clk_pix 105.6 MHz and clk_tx 211.2 MHz, VCO 633.6 MHz
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
  ) u_pll_a (
    .CLKI(clk_ref), .CLKFB(fb_a), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_pix), .CLKOS(clk_tx), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  assign fb_a = clk_pix;

  // PLL B: 24 MHz -> clk_sdr 120 MHz, VCO 600 MHz, pin clock shifted 171 degrees
  // (3.96 ns, the middle of the read window of the SDRAM I/O budget)
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(3)
  ) u_pll_b (
    .CLKI(clk_osc), .CLKFB(fb_b), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sdr), .CLKOS(clk_sdr_shift), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  assign fb_b = clk_sdr;

  // Reset request, asserted until every PLL has locked
  assign rst_sys = ~rst_n | ~lock_c | ~lock_a | ~lock_b;
endmodule

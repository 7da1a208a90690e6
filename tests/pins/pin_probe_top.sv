// Pin and clock probe with the filefish_top port list
module filefish_top (
    // noglobal keeps nextpnr from moving PLL C's input off the pad path onto a DCC
    (* noglobal *)
    input  logic        clk_osc,
    input  logic        rst_n,

    input  logic [3:0]  sensor_clk,
    input  logic [15:0] sensor_data,
    output logic [3:0]  tx_clk,
    output logic [11:0] tx_data,

    output logic [3:0]  sensor_reset_n,
    output logic [3:0]  sensor_fsync,
    inout  wire  [3:0]  sensor_scl,
    inout  wire  [3:0]  sensor_sda,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    inout  wire  [31:0] sdram_dq,
    output logic [3:0]  sdram_dqm,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,

    input  logic        trigger_in,
    output logic        host_irq_n,
    output logic [3:0]  status_led
);

    logic clk_ref, clk_pix, clk_tx, clk_sdr, clk_sdr_shift;
    logic lock_ref, lock_pix, lock_sdr;
    logic feedback_ref;

    // PLL C, 24 MHz to 105.6 MHz reference
    // Feedback from the 264 MHz CLKOS keeps the PFD at 24 MHz, no CLKOP divider pair can.
    // The BEL puts it on the dedicated input of clk_osc, nextpnr ignores an LPF LOCATE on a PLL.
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0),
        .FEEDBK_PATH("INT_OS"), .CLKFB_DIV(11)
    ) pll_ref (
        .CLKI(clk_osc), .CLKFB(feedback_ref), .CLKINTFB(feedback_ref),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_ref), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_ref), .INTLOCK(), .REFCLK()
    );

    // PLL A, pixel and serializer clocks
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(1)
    ) pll_pix (
        .CLKI(clk_ref), .CLKFB(clk_pix), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_pix), .CLKOS(clk_tx), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_pix), .INTLOCK(), .REFCLK()
    );

    // PLL B, SDRAM clocks
    // CLKOS lags CLKOP by 180 degrees (2.5 VCO cycles) until the SDRAM timing budget sets it.
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(3),
        .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(5)
    ) pll_sdr (
        .CLKI(clk_osc), .CLKFB(clk_sdr), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_sdr), .CLKOS(clk_sdr_shift), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_sdr), .INTLOCK(), .REFCLK()
    );

    // Power-on and system reset
    logic [3:0] power_on_count = '0;
    logic       power_on_done;
    logic [1:0] reset_pipe;
    logic       rst_sys;

    always_ff @(posedge clk_osc)
        if (!power_on_done)
            power_on_count <= power_on_count + 1'b1;

    assign power_on_done = &power_on_count;

    always_ff @(posedge clk_pix or negedge rst_n)
        if (!rst_n)
            reset_pipe <= '1;
        else
            reset_pipe <= {reset_pipe[0], ~(power_on_done & lock_ref & lock_pix & lock_sdr)};

    assign rst_sys = reset_pipe[1];

    // Sensor capture chains
    logic [3:0] eclk_rx, clk_word;
    logic [3:0] word_parity;

    for (genvar c = 0; c < 4; c++) begin : g_sensor
        logic [15:0] captured;

        ECLKSYNCB eclk_sync (.ECLKI(sensor_clk[c]), .STOP(1'b0), .ECLKO(eclk_rx[c]));

        CLKDIVF #(.DIV("2.0")) word_div (
            .CLKI(eclk_rx[c]), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_word[c])
        );

        for (genvar i = 0; i < 4; i++) begin : g_lane
            IDDRX2F lane_ddr (
                .D(sensor_data[4 * c + i]), .SCLK(clk_word[c]), .ECLK(eclk_rx[c]),
                .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(captured[4 * i]), .Q1(captured[4 * i + 1]),
                .Q2(captured[4 * i + 2]), .Q3(captured[4 * i + 3])
            );
        end

        always_ff @(posedge clk_word[c])
            word_parity[c] <= ^captured;
    end

    // Bidirectional pins, all released
    logic [3:0]  scl_in, sda_in, qspi_in;
    logic [31:0] dq_in;

    for (genvar c = 0; c < 4; c++) begin : g_i2c
        BB scl_pad (.I(1'b0), .T(1'b1), .O(scl_in[c]), .B(sensor_scl[c]));
        BB sda_pad (.I(1'b0), .T(1'b1), .O(sda_in[c]), .B(sensor_sda[c]));
    end

    for (genvar i = 0; i < 4; i++) begin : g_qspi
        BB io_pad (.I(1'b0), .T(1'b1), .O(qspi_in[i]), .B(qspi_io[i]));
    end

    for (genvar i = 0; i < 32; i++) begin : g_dq
        BB dq_pad (.I(1'b0), .T(1'b1), .O(dq_in[i]), .B(sdram_dq[i]));
    end

    // QSPI and SDRAM domains
    logic [7:0]  qspi_shift;
    logic [31:0] dq_capture;
    logic        qspi_parity, dq_parity;

    always_ff @(posedge qspi_sck) begin
        qspi_shift  <= {qspi_shift[3:0], qspi_in ^ {4{qspi_cs_n}}};
        qspi_parity <= ^qspi_shift;
    end

    always_ff @(posedge clk_sdr) begin
        dq_capture <= dq_in;
        dq_parity  <= ^dq_capture;
    end

    // Pixel domain
    logic [3:0]  word_meta, word_sync;
    logic [10:0] misc_meta, misc_sync;
    logic [3:0]  lane_bit;

    always_ff @(posedge clk_pix) begin
        word_meta <= word_parity;
        word_sync <= word_meta;
        misc_meta <= {qspi_parity, dq_parity, trigger_in, scl_in, sda_in};
        misc_sync <= misc_meta;
    end

    always_ff @(posedge clk_pix)
        if (rst_sys)
            lane_bit <= '0;
        else
            lane_bit <= word_sync ^ {4{^misc_sync}};

    // Output lanes
    for (genvar c = 0; c < 4; c++) begin : g_tx
        logic [2:0] tx_even, tx_odd;

        always_ff @(posedge clk_tx) begin
            tx_even <= {lane_bit[c], ~lane_bit[c], lane_bit[c]};
            tx_odd  <= {~lane_bit[c], lane_bit[c], lane_bit[c]};
        end

        ODDRX1F clk_ddr (.D0(1'b1), .D1(1'b0), .SCLK(clk_tx), .RST(1'b0), .Q(tx_clk[c]));

        for (genvar i = 0; i < 3; i++) begin : g_lane
            ODDRX1F data_ddr (
                .D0(tx_even[i]), .D1(tx_odd[i]), .SCLK(clk_tx), .RST(1'b0),
                .Q(tx_data[3 * c + i])
            );
        end
    end

    // SDRAM clock pin
    ODDRX1F sdram_clk_ddr (.D0(1'b1), .D1(1'b0), .SCLK(clk_sdr_shift), .RST(1'b0), .Q(sdram_clk));

    // Idle levels
    assign sdram_cke      = 1'b0;
    assign sdram_cs_n     = 1'b1;
    assign sdram_ras_n    = 1'b1;
    assign sdram_cas_n    = 1'b1;
    assign sdram_we_n     = 1'b1;
    assign sdram_ba       = '0;
    assign sdram_a        = '0;
    assign sdram_dqm      = '1;

    assign sensor_reset_n = '0;
    assign sensor_fsync   = '0;
    assign status_led     = '0;
    assign host_irq_n     = 1'b1;

endmodule

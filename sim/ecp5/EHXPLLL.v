// Behavioural model of the ECP5 EHXPLLL for simulation
//
// Assumed figures: the output edges line up with the reference edges with no
// static phase error, the VCO period is taken from the previous reference
// frame (CLKI_DIV reference periods), LOCK rises pll_lock_ns (plusarg,
// default 2000 ns) after the first full frame, and LOCK drops when a frame
// differs from the previous one by more than 1 %. Only FEEDBK_PATH "CLKOP"
// is modelled. An output is CPHASE - DIV + 1 + FPHASE/8 VCO cycles late,
// measured against CLKOP.
// Two plusargs move edges for the clock tests, in every instance. LOCK
// rises pll_lock_phase_ns (default 0) after the reference edge on which it
// would rise. CLKOS, CLKOS2 and CLKOS3 come pll_secondary_delay_ns (default
// 0) later, and a negative delay is taken as one output period less its size.
// Duty cycle is 50 % for every divider. The ENCLK* and PHASE* pins, STDBY
// and the dynamic phase interface are not modelled.
`timescale 1ns/1ps
module EHXPLLL #(
  parameter integer CLKI_DIV       = 1,
  parameter integer CLKFB_DIV      = 1,
  parameter integer CLKOP_DIV      = 8,
  parameter integer CLKOS_DIV      = 8,
  parameter integer CLKOS2_DIV     = 8,
  parameter integer CLKOS3_DIV     = 8,
  parameter         CLKOP_ENABLE   = "ENABLED",
  parameter         CLKOS_ENABLE   = "DISABLED",
  parameter         CLKOS2_ENABLE  = "DISABLED",
  parameter         CLKOS3_ENABLE  = "DISABLED",
  parameter integer CLKOP_CPHASE   = 0,
  parameter integer CLKOS_CPHASE   = 0,
  parameter integer CLKOS2_CPHASE  = 0,
  parameter integer CLKOS3_CPHASE  = 0,
  parameter integer CLKOP_FPHASE   = 0,
  parameter integer CLKOS_FPHASE   = 0,
  parameter integer CLKOS2_FPHASE  = 0,
  parameter integer CLKOS3_FPHASE  = 0,
  parameter         FEEDBK_PATH    = "CLKOP",
  parameter         CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE  = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter         STDBY_ENABLE   = "DISABLED",
  parameter         REFIN_RESET    = "DISABLED",
  parameter         SYNC_ENABLE    = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE  = "DISABLED",
  parameter         PLLRST_ENA     = "DISABLED",
  parameter         INTFB_WAKE     = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Frame bookkeeping
  integer reference_edges;
  integer frame_number;
  real    frame_base;
  real    frame_period;
  real    last_base;
  real    lock_start;
  real    lock_delay;
  real    lock_phase;
  real    secondary_delay;
  reg     have_base;
  reg     running;
  reg     locked;
  reg     lock_pending;
  event   lock_due;
  reg     [3:0] out;

  initial begin
    reference_edges = 0;
    frame_number    = 0;
    frame_base      = 0.0;
    frame_period    = 0.0;
    last_base       = 0.0;
    lock_start      = 0.0;
    have_base       = 1'b0;
    running         = 1'b0;
    lock_pending    = 1'b0;
    out             = 4'b0000;
    if (!$value$plusargs("pll_lock_ns=%f", lock_delay))
      lock_delay = 2000.0;
    if (!$value$plusargs("pll_lock_phase_ns=%f", lock_phase))
      lock_phase = 0.0;
    if (!$value$plusargs("pll_secondary_delay_ns=%f", secondary_delay))
      secondary_delay = 0.0;
    if (FEEDBK_PATH != "CLKOP")
      $display("ERROR: EHXPLLL %m: only FEEDBK_PATH \"CLKOP\" is modelled");

    // LOCK leaves X 1 ps after time zero, so that asynchronous resets
    // driven from it see an edge in every simulator
    #0.001 locked = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      reference_edges = 0;
      have_base       = 1'b0;
      running         = 1'b0;
      locked          = 1'b0;
      lock_pending    = 1'b0;
    end else begin
      if (reference_edges % CLKI_DIV == 0) begin
        if (have_base) begin
          if (running && ($realtime - last_base > 1.01 * frame_period
                          || $realtime - last_base < 0.99 * frame_period)) begin
            locked       = 1'b0;
            lock_pending = 1'b0;
            lock_start   = $realtime;
          end
          if (!running)
            lock_start = $realtime;
          frame_period = $realtime - last_base;
          running      = 1'b1;
          if (!locked && !lock_pending && $realtime - lock_start >= lock_delay) begin
            if (lock_phase > 0.0) begin
              lock_pending = 1'b1;
              -> lock_due;
            end else begin
              locked = 1'b1;
            end
          end
        end
        last_base    = $realtime;
        have_base    = 1'b1;
        frame_base   = $realtime;
        frame_number = frame_number + 1;
      end
      reference_edges = reference_edges + 1;
    end
  end

  // Lock after the reference edge
  always @(lock_due) begin
    #(lock_phase);
    if (lock_pending)
      locked = 1'b1;
    lock_pending = 1'b0;
  end

  // One generator for each output
  task automatic generate_output(input integer index, input integer divider,
                                 input integer cphase, input integer fphase);
    integer halves, k, frame;
    real    vco, half, offset, base, edge_time;
    begin
      halves = 2 * CLKFB_DIV * CLKOP_DIV / divider;
      if ((2 * CLKFB_DIV * CLKOP_DIV) % divider != 0)
        $display("ERROR: EHXPLLL %m: output %0d does not repeat every reference frame", index);
      while (1) begin
        wait (running);
        frame = frame_number;
        while (running) begin
          base   = frame_base;
          vco    = frame_period / (CLKFB_DIV * CLKOP_DIV);
          half   = frame_period / halves;
          offset = vco * ((cphase - divider + 1 + fphase / 8.0)
                        - (CLKOP_CPHASE - CLKOP_DIV + 1 + CLKOP_FPHASE / 8.0));
          if (index != 0)
            offset = offset + secondary_delay;
          while (offset < 0.0)
            offset = offset + 2.0 * half;
          while (offset >= 2.0 * half)
            offset = offset - 2.0 * half;
          for (k = 0; k < halves && running; k = k + 1) begin
            edge_time = base + offset + k * half;
            if (edge_time > $realtime)
              #(edge_time - $realtime);
            out[index] = (k % 2 == 0) && running;
          end
          if (frame_number == frame)
            @(frame_number or running);
          frame = frame_number;
        end
        out[index] = 1'b0;
      end
    end
  endtask

  initial if (CLKOP_ENABLE == "ENABLED") generate_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
  initial if (CLKOS_ENABLE == "ENABLED") generate_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
  initial if (CLKOS2_ENABLE == "ENABLED") generate_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  initial if (CLKOS3_ENABLE == "ENABLED") generate_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

  assign CLKOP    = out[0];
  assign CLKOS    = out[1];
  assign CLKOS2   = out[2];
  assign CLKOS3   = out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

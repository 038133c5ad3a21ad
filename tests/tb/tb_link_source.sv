// Bit-level LVDS source for one input link
`timescale 1ns/1ps

module tb_link_source #(
  parameter NAME       = "sl",
  parameter int INDEX  = -1,
  parameter int LANES  = 2,
  parameter int PHASE_BASE = 0,
  parameter int MAX_CYCLES = 1 << 19
) (
  output logic [LANES-1:0] lane,
  output logic             loaded
);

  localparam real REF_PERIOD   = 1000.0 / 60.0;
  localparam real BIT_PERIOD   = REF_PERIOD / 8.0;
  real STREAM_START = 1000.0;

  logic [4*LANES-1:0] stream [0:MAX_CYCLES-1];
  int  cycles;
  real offset    [LANES];
  real amplitude [LANES];
  real slope     [LANES];

  // Lane phase is a fixed offset plus a triangle wander of the given
  // amplitude and slope, so the mean rate stays locked to the reference.
  function automatic real lane_phase(input real t, input real off, input real amp, input real rate);
    real u;
    if (amp <= 0.0 || rate <= 0.0)
      return off;
    u = t * rate + amp;
    u = u - 4.0 * amp * $floor(u / (4.0 * amp));
    return off + ((u < 2.0 * amp) ? u - amp : 3.0 * amp - u);
  endfunction

  function automatic real bit_time(input int lane_index, input longint bit_number);
    real t;
    t = STREAM_START + bit_number * BIT_PERIOD;
    return t + lane_phase(t, offset[lane_index], amplitude[lane_index], slope[lane_index]);
  endfunction

  // Stream and phases
  initial begin : load
    logic [8*512-1:0] dir_raw;
    string dir, path;
    int fd, n, l;
    real a, b, c;
    loaded = 1'b0;
    if (!$value$plusargs("dir=%s", dir_raw))
      $fatal(1, "tb_link_source: +dir not given");
    dir = string'(dir_raw);
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "tb_link_source: +cycles not given");
    if (cycles > MAX_CYCLES)
      $fatal(1, "tb_link_source: %0d cycles exceed the stream buffer of %0d", cycles, MAX_CYCLES);
    if (INDEX < 0)
      path = {dir, "/", NAME, ".hex"};
    else
      path = $sformatf("%s/%s%0d.hex", dir, NAME, INDEX);
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_link_source: cannot open %s", path);
    $fclose(fd);
    $readmemh(path, stream, 0, cycles - 1);

    path = {dir, "/tb_phase.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_link_source: cannot open %s", path);
    for (n = 0; n < PHASE_BASE + LANES; n++) begin
      if ($fscanf(fd, "%f %f %f", a, b, c) != 3)
        $fatal(1, "tb_link_source: %s has no line %0d", path, n);
      if (n >= PHASE_BASE) begin
        l = n - PHASE_BASE;
        offset[l]    = a;
        amplitude[l] = b;
        slope[l]     = c;
      end
    end
    $fclose(fd);

    // Later start for cases that wait for the flash fallback load
    void'($value$plusargs("stream_start_ns=%f", STREAM_START));
    loaded = 1'b1;
  end

  // Serializers. A bit equal to the one before schedules nothing, which
  // saves most simulation events on idle hit slots.
  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic lane_bit = 1'b0;
    assign lane[l] = lane_bit;

    initial begin
      longint bit_number;
      logic value;
      real t;
      wait (loaded);
      for (bit_number = 0; bit_number < 4 * longint'(cycles); bit_number++) begin
        value = stream[bit_number / 4][4 * (LANES - 1 - l) + 3 - int'(bit_number % 4)];
        if (value !== lane_bit) begin
          t = bit_time(l, bit_number);
          if (t > $realtime)
            #(t - $realtime);
          lane_bit = value;
        end
      end
      t = bit_time(l, 4 * longint'(cycles));
      if (t > $realtime)
        #(t - $realtime);
      lane_bit = 1'b0;
    end
  end

endmodule

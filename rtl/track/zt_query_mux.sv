// Fixed query slots of the nine hit memories
//
// Hit memory s takes the query of preprocessor k only at grid phase
// (QUERY_PHASE + 2s + 6k) mod 24, so each memory sees one query every six
// cycles and the slots never move. A query offered outside its slot is
// dropped and counted, which can only happen if a preprocessor lost its
// step.
module zt_query_mux
  import zt_pkg::*;
#(
  parameter int QUERY_PHASE = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [4:0]            grid_phase,

  input  logic [3:0]            query_valid,
  input  logic [3:0][3:0]       query_sl,
  input  logic [3:0][8:0]       query_centre,
  input  logic [3:0][20:0]      query_time,

  output logic [8:0]            mem_query_valid,
  output logic [8:0][8:0]       mem_query_centre,
  output logic [8:0][20:0]      mem_query_time,

  output logic                  query_dropped
);

  function automatic int slot_phase(input int sl, input int k);
    return (QUERY_PHASE + 2 * sl + 6 * k) % WINDOW_CYCLES;
  endfunction

  // The slot decodes are registered from the phase one cycle ahead. For
  // every memory we keep which slot is due, and for every slot which
  // memory, because one slot is due at most once in a cycle.
  localparam int MEMORY_BITS = 3 * NUM_SL;
  localparam int SLOT_BITS   = 5 * NUM_SLOTS;

  typedef logic [MEMORY_BITS*WINDOW_CYCLES-1:0] memory_table_t;
  typedef logic [SLOT_BITS*WINDOW_CYCLES-1:0]   slot_table_t;

  function automatic memory_table_t memory_table();
    memory_table = '0;
    for (int p = 0; p < WINDOW_CYCLES; p++)
      for (int s = 0; s < NUM_SL; s++)
        for (int k = 0; k < NUM_SLOTS; k++)
          if (slot_phase(s, k) == (p + 1) % WINDOW_CYCLES)
            memory_table[MEMORY_BITS * p + 3 * s +: 3] = {1'b1, 2'(k)};
  endfunction

  function automatic slot_table_t slot_table();
    slot_table = '0;
    for (int p = 0; p < WINDOW_CYCLES; p++)
      for (int s = 0; s < NUM_SL; s++)
        for (int k = 0; k < NUM_SLOTS; k++)
          if (slot_phase(s, k) == (p + 1) % WINDOW_CYCLES)
            slot_table[SLOT_BITS * p + 5 * k +: 5] = {1'b1, 4'(s)};
  endfunction

  localparam memory_table_t MEMORY_TABLE = memory_table();
  localparam slot_table_t   SLOT_TABLE   = slot_table();

  logic [NUM_SL-1:0]         memory_due;
  logic [NUM_SL-1:0][1:0]    memory_slot;
  logic [NUM_SLOTS-1:0]      slot_due;
  logic [NUM_SLOTS-1:0][3:0] slot_sl;

  logic [MEMORY_BITS-1:0] memory_entry;
  logic [SLOT_BITS-1:0]   slot_entry;
  assign memory_entry = MEMORY_TABLE[MEMORY_BITS * grid_phase +: MEMORY_BITS];
  assign slot_entry   = SLOT_TABLE[SLOT_BITS * grid_phase +: SLOT_BITS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SL; s++)
      {memory_due[s], memory_slot[s]} <= memory_entry[3 * s +: 3];
    for (int k = 0; k < NUM_SLOTS; k++)
      {slot_due[k], slot_sl[k]} <= slot_entry[5 * k +: 5];
  end

  // Slot match
  logic [NUM_SLOTS-1:0] taken;
  logic [NUM_SL-1:0]    take;

  always_comb begin
    for (int k = 0; k < NUM_SLOTS; k++)
      taken[k] = slot_due[k] && query_valid[k] && query_sl[k] == slot_sl[k];
    for (int s = 0; s < NUM_SL; s++)
      take[s] = memory_due[s] && taken[memory_slot[s]];
  end

  // The centre and time follow the due slot whether or not it made a
  // query, which keeps the query logic out of their enables. The hit
  // memory reads them only with mem_query_valid.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SL; s++) begin
      mem_query_valid[s] <= take[s] && !rst;
      if (memory_due[s]) begin
        mem_query_centre[s] <= query_centre[memory_slot[s]];
        mem_query_time[s]   <= query_time[memory_slot[s]];
      end
    end
    query_dropped <= |(query_valid & ~taken) && !rst;
  end

endmodule

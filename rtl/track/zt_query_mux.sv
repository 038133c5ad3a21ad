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

  function automatic logic [4:0] slot_phase(input int sl, input int k);
    return 5'((QUERY_PHASE + 2 * sl + 6 * k) % WINDOW_CYCLES);
  endfunction

  logic [35:0]     take;
  logic [3:0]      taken;

  always_comb begin
    take  = '0;
    taken = '0;
    for (int s = 0; s < NUM_SL; s++)
      for (int k = 0; k < NUM_SLOTS; k++)
        if (grid_phase == slot_phase(s, k) && query_valid[k] && query_sl[k] == 4'(s)) begin
          take[4 * s + k] = 1'b1;
          taken[k]   = 1'b1;
        end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SL; s++) begin
      mem_query_valid[s] <= |take[4 * s +: 4] && !rst;
      for (int k = 0; k < NUM_SLOTS; k++)
        if (take[4 * s + k]) begin
          mem_query_centre[s] <= query_centre[k];
          mem_query_time[s]   <= query_time[k];
        end
    end
    query_dropped <= |(query_valid & ~taken) && !rst;
  end

endmodule

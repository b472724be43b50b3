module mmu_bank_state
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // read in B1
  input  logic [7:0] read_set,
  output logic [WAYS-1:0] read_valid,
  output logic [2:0] read_lru,

  // fill write, with the macro write
  input  logic fill,
  input  logic [7:0] fill_set,
  input  logic [WAYS-1:0] fill_way,

  // updates from B3
  input  logic [7:0] update_set,
  input  logic [WAYS-1:0] clear_ways,
  input  logic clear_all,
  input  logic [2:0] lru_mask,
  input  logic [2:0] lru_value
);

  logic wipe;
  logic [15:0] low_select;
  logic [15:0] high_select;
  logic [WAYS-1:0][SETS-1:0] valid_by_way;
  logic [2:0][SETS-1:0] lru_by_bit;
  logic [SETS-1:0] read_select;

  // reset empties the bank the same way as a flash clear
  assign wipe = clear_all || !rst_n;

  // predecoded read select, so no set bit drives the whole array
  for (genvar i = 0; i < 16; i++) begin : g_predecode
    assign low_select[i] = read_set[3:0] == 4'(i);
    assign high_select[i] = read_set[7:4] == 4'(i);
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic fill_here;
    logic update_here;
    logic [WAYS-1:0] set_ways;
    logic [WAYS-1:0] drop_ways;
    logic [WAYS-1:0] valid_q;
    logic [2:0] lru_q;

    assign fill_here = fill && fill_set == 8'(s);
    assign update_here = update_set == 8'(s);
    assign set_ways = fill_here ? fill_way : '0;
    assign drop_ways = wipe ? '1 : (update_here ? clear_ways : '0);

    // a fill wins over a clear in the same cycle, since that clear was decided on the old entry
    always_ff @(posedge clk) begin
      valid_q <= (valid_q & ~drop_ways) | set_ways;
    end

    // no reset on pseudo-LRU state, because a victim is only taken from a set whose four ways were filled since reset
    for (genvar b = 0; b < 3; b++) begin : g_lru
      always_ff @(posedge clk) begin
        if (update_here && lru_mask[b]) begin
          lru_q[b] <= lru_value[b];
        end
      end
    end

    assign read_select[s] = high_select[s / 16] && low_select[s % 16];

    for (genvar w = 0; w < WAYS; w++) begin : g_valid_bit
      assign valid_by_way[w][s] = valid_q[w];
    end

    for (genvar b = 0; b < 3; b++) begin : g_lru_bit
      assign lru_by_bit[b][s] = lru_q[b];
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_read_valid
    assign read_valid[w] = |(valid_by_way[w] & read_select);
  end

  for (genvar b = 0; b < 3; b++) begin : g_read_lru
    assign read_lru[b] = |(lru_by_bit[b] & read_select);
  end

endmodule

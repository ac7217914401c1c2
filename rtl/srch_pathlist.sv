// Sixteen-entry path list that takes and merges one candidate per cycle.
module srch_pathlist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            cand_valid,
  input  logic [13:0]     cand_delay,
  input  logic [31:0]     cand_energy,
  output logic [16*14-1:0] list_delay,
  output logic [16*32-1:0] list_energy,
  output logic [15:0]     list_valid
);

  localparam int ENTRIES = 16;

  // merge rule, the only values that revision B changes
  localparam logic [14:0] MERGE_DISTANCE = 15'd32;
  localparam logic        CANDIDATE_WINS_TIE = 1'b1;

  logic [13:0] delay_q  [ENTRIES];
  logic [31:0] energy_q [ENTRIES];
  logic [ENTRIES-1:0] valid_q;

  // PER-ENTRY COMPARES
  logic [ENTRIES-1:0] near;
  logic [ENTRIES-1:0] energy_wins;
  logic [ENTRIES-1:0] energy_greater;
  logic [ENTRIES-1:0] goes_before;

  logic [14:0] delay_above [ENTRIES];
  logic [14:0] delay_below [ENTRIES];
  logic [14:0] distance    [ENTRIES];
  logic        energy_equal [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      delay_above[i] = {1'b0, cand_delay} - {1'b0, delay_q[i]};
      delay_below[i] = {1'b0, delay_q[i]} - {1'b0, cand_delay};
      distance[i] = delay_above[i][14] ? delay_below[i] : delay_above[i];
      near[i] = valid_q[i] & (distance[i] <= MERGE_DISTANCE);

      energy_greater[i] = cand_energy > energy_q[i];
      energy_equal[i] = cand_energy == energy_q[i];
      energy_wins[i] = energy_greater[i] | (energy_equal[i] & CANDIDATE_WINS_TIE);

      // list order: energy descending, then delay ascending
      goes_before[i] = ~valid_q[i] | energy_greater[i] | (energy_equal[i] & delay_above[i][14]);
    end
  end

  // MERGE SET
  // The merge set holds at most two entries, so counting one and two
  // entries above each position is enough.
  logic [ENTRIES:0] near_above_one;
  logic [ENTRIES:0] near_above_two;
  logic [ENTRIES-1:0] first_near;
  logic any_near;
  logic first_near_loses;
  logic seen_one;
  logic seen_two;

  always_comb begin
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      near_above_one[i] = seen_one;
      near_above_two[i] = seen_two;
      first_near[i] = near[i] & ~seen_one;
      seen_two = seen_two | (seen_one & near[i]);
      seen_one = seen_one | near[i];
    end
    near_above_one[ENTRIES] = seen_one;
    near_above_two[ENTRIES] = seen_two;
    any_near = seen_one;
    first_near_loses = |(first_near & ~energy_wins);
  end

  // DECISION
  logic list_full;
  logic accept;
  logic insert;

  assign list_full = valid_q[ENTRIES-1];
  assign accept = any_near ? ~first_near_loses : (~list_full | energy_greater[ENTRIES-1]);
  assign insert = cand_valid & accept;

  // REMOVALS ABOVE EACH POSITION
  // With a merge the removed entries are the whole merge set, or the set
  // without its first entry when the candidate loses. A full list without a
  // merge needs no removal, because its last entry is pushed out of the end.
  logic [ENTRIES:0] removed_one;
  logic [ENTRIES-1:0] removed_two;
  logic [ENTRIES-1:0] keep;

  always_comb begin
    for (int i = 0; i <= ENTRIES; i++) begin
      removed_one[i] = cand_valid & (accept ? near_above_one[i] : near_above_two[i]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      removed_two[i] = cand_valid & accept & near_above_two[i];
      keep[i] = valid_q[i] & ~(cand_valid & near[i] & (accept | ~first_near[i]));
    end
  end

  // SHIFT SELECTS
  logic [ENTRIES-1:0] pushed;
  logic [ENTRIES-1:0] move_down;
  logic [ENTRIES-1:0] move_up;
  logic [ENTRIES-1:0] stay;
  logic [ENTRIES:0]   first_before;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pushed[i] = insert & goes_before[i];
      move_down[i] = keep[i] & pushed[i] & ~removed_one[i];
      move_up[i] = keep[i] & ((removed_one[i] & ~removed_two[i] & ~pushed[i]) | (removed_two[i] & pushed[i]));
      stay[i] = keep[i] & (removed_one[i] == pushed[i]) & ~removed_two[i];
    end

    // goes_before is monotonic along the list, so its edge is where the
    // candidate lands among the kept entries
    first_before[0] = goes_before[0];
    for (int i = 1; i < ENTRIES; i++) begin
      first_before[i] = goes_before[i] & ~goes_before[i-1];
    end
    first_before[ENTRIES] = ~goes_before[ENTRIES-1];
  end

  logic [ENTRIES-1:0] take_candidate;

  // The candidate never lands below both entries of a merge set it wins,
  // so it moves up by one place at most.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      take_candidate[j] = insert & ((first_before[j] & ~removed_one[j]) | (first_before[j+1] & removed_one[j+1]));
    end
  end

  // NEXT LIST
  logic [13:0] delay_next  [ENTRIES];
  logic [31:0] energy_next [ENTRIES];
  logic [ENTRIES-1:0] valid_next;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      delay_next[j] = ({14{take_candidate[j]}} & cand_delay) | ({14{stay[j]}} & delay_q[j]);
      energy_next[j] = ({32{take_candidate[j]}} & cand_energy) | ({32{stay[j]}} & energy_q[j]);
      valid_next[j] = take_candidate[j] | stay[j];
      if (j > 0) begin
        delay_next[j] = delay_next[j] | ({14{move_down[j-1]}} & delay_q[j-1]);
        energy_next[j] = energy_next[j] | ({32{move_down[j-1]}} & energy_q[j-1]);
        valid_next[j] = valid_next[j] | move_down[j-1];
      end
      if (j < ENTRIES - 1) begin
        delay_next[j] = delay_next[j] | ({14{move_up[j+1]}} & delay_q[j+1]);
        energy_next[j] = energy_next[j] | ({32{move_up[j+1]}} & energy_q[j+1]);
        valid_next[j] = valid_next[j] | move_up[j+1];
      end
    end
  end

  // LIST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        delay_q[i] <= '0;
        energy_q[i] <= '0;
      end
    end else begin
      valid_q <= clear ? '0 : valid_next;
      for (int i = 0; i < ENTRIES; i++) begin
        delay_q[i] <= delay_next[i];
        energy_q[i] <= energy_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      list_delay[i*14 +: 14] = delay_q[i];
      list_energy[i*32 +: 32] = energy_q[i];
    end
  end

  assign list_valid = valid_q;

endmodule

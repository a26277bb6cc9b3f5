// Spill-buffer slot allocator
module fmu_spill_alloc
  import fmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // Token use and refill candidates of each partition
  input  logic        token_spent [4],
  input  logic [SLOT_BITS-1:0] candidate_slot [4],
  output logic        candidate_written [4],

  // Tokens
  output logic        grant [4],
  output logic [SLOT_BITS-1:0] grant_slot,
  output logic        noslot [4],

  // Bank accesses
  input  logic        bank_read [2],
  input  logic        bank_write [2],
  input  logic [8:0]  bank_addr [2],
  input  logic [1:0]  bank_part [2],

  output logic        busy
);

  localparam int COUNT_BITS = $clog2(SLOTS_PER_PART_MAX + 1);
  localparam int POOL_BITS = $clog2(SLOTS_SHARED + 1);
  localparam int WORD_BITS = $clog2(SLOT_WORDS);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(RUN_WORDS - 1);

  logic [SLOTS-1:0]      free;
  logic [SLOTS-1:0]      written;
  logic [COUNT_BITS-1:0] owned [4];
  logic [1:0]            unspent [4];
  logic [1:0]            last_grant;
  logic [POOL_BITS-1:0]  shared_used;
  logic                  pool_take;
  logic                  pool_return;
  logic                  allowed [4];
  logic                  wants [4];
  logic                  any_free;
  logic [SLOT_BITS-1:0] first_free;
  logic [SLOTS-1:0]      low_valid [SLOT_BITS+1];
  logic [SLOTS-1:0][SLOT_BITS-1:0] low_index [SLOT_BITS+1];
  logic [SLOTS-1:0]      high_valid [SLOT_BITS+1];
  logic [SLOTS-1:0][SLOT_BITS-1:0] high_index [SLOT_BITS+1];
  logic                  low_ok;
  logic                  high_ok;
  logic                  low_q_valid;
  logic [SLOT_BITS-1:0] low_q;
  logic                  high_q_valid;
  logic [SLOT_BITS-1:0] high_q;
  logic                  granted_q;
  logic [SLOT_BITS-1:0] granted_slot_q;
  logic                  granting;
  logic [1:0]            grant_index;
  logic                  last_word [2];
  logic                  slot_freed [4];
  logic [SLOTS-1:0]      freed_mask;
  logic [SLOTS-1:0]      written_mask;

  // Count the shared-pool slots of one partition
  function automatic int pool_use(input logic [COUNT_BITS-1:0] count);
    if (32'(count) > SLOTS_GUARANTEED)
      return 32'(count) - SLOTS_GUARANTEED;
    return 0;
  endfunction

  // A partition may take a token while it holds fewer than TOKENS_MAX unspent ones
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      allowed[part] = (owned[part] < COUNT_BITS'(SLOTS_GUARANTEED))
                   || ((owned[part] < COUNT_BITS'(SLOTS_PER_PART_MAX)) && (shared_used < POOL_BITS'(SLOTS_SHARED)));
      wants[part] = enable && allowed[part] && (unspent[part] < 2'(TOKENS_MAX));
      noslot[part] = (unspent[part] == 0) && !allowed[part];
    end
  end

  // Free-slot candidates
  // The lowest and highest free slots are registered a cycle ahead of the grant, which takes
  // the lowest unless the previous edge granted it. The search in the grant's own cycle missed
  // setup at the slow corner on the routed top.
  always_comb begin
    low_valid = '{default: '0};
    low_index = '{default: '0};
    high_valid = '{default: '0};
    high_index = '{default: '0};
    for (int slot = 0; slot < SLOTS; slot++) begin
      low_valid[0][slot] = free[slot];
      low_index[0][slot] = SLOT_BITS'(slot);
      high_valid[0][slot] = free[slot];
      high_index[0][slot] = SLOT_BITS'(slot);
    end
    for (int level = 1; level <= SLOT_BITS; level++) begin
      for (int node = 0; node < (SLOTS >> level); node++) begin
        low_valid[level][node] = low_valid[level - 1][2 * node] || low_valid[level - 1][2 * node + 1];
        if (low_valid[level - 1][2 * node])
          low_index[level][node] = low_index[level - 1][2 * node];
        else
          low_index[level][node] = low_index[level - 1][2 * node + 1];
        high_valid[level][node] = high_valid[level - 1][2 * node] || high_valid[level - 1][2 * node + 1];
        if (high_valid[level - 1][2 * node + 1])
          high_index[level][node] = high_index[level - 1][2 * node + 1];
        else
          high_index[level][node] = high_index[level - 1][2 * node];
      end
    end
  end

  // Register the candidates and the last grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q_valid <= 1'b1;
      low_q <= '0;
      high_q_valid <= 1'b1;
      high_q <= SLOT_BITS'(SLOTS - 1);
      granted_q <= 1'b0;
      granted_slot_q <= '0;
    end else begin
      low_q_valid <= low_valid[SLOT_BITS][0];
      low_q <= low_index[SLOT_BITS][0];
      high_q_valid <= high_valid[SLOT_BITS][0];
      high_q <= high_index[SLOT_BITS][0];
      granted_q <= granting;
      granted_slot_q <= first_free;
    end
  end

  assign low_ok = low_q_valid && !(granted_q && low_q == granted_slot_q);
  assign high_ok = high_q_valid && !(granted_q && high_q == granted_slot_q);
  assign any_free = low_ok || high_ok;
  assign first_free = low_ok ? low_q : high_q;

  // Grant one token per edge, round-robin over the partitions
  always_comb begin
    granting = 1'b0;
    grant_index = last_grant;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] part;
      part = last_grant + 2'(step);
      if (wants[part] && any_free) begin
        granting = 1'b1;
        grant_index = part;
      end
    end
    for (int part = 0; part < 4; part++)
      grant[part] = granting && (grant_index == 2'(part));
  end

  assign grant_slot = first_free;

  // A slot is written by the write of its last word and freed by the read of it. Word w lies in
  // bank w[0], so only one bank ever carries last words.
  always_comb begin
    freed_mask = '0;
    written_mask = '0;
    for (int part = 0; part < 4; part++)
      slot_freed[part] = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      last_word[bank] = (1'(bank) == LAST_WORD[0]) && (bank_addr[bank][WORD_BITS-2:0] == LAST_WORD[WORD_BITS-1:1]);
      if (last_word[bank] && bank_write[bank])
        written_mask[bank_addr[bank][8:WORD_BITS-1]] = 1'b1;
      if (last_word[bank] && bank_read[bank]) begin
        freed_mask[bank_addr[bank][8:WORD_BITS-1]] = 1'b1;
        slot_freed[bank_part[bank]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '1;
      written <= '0;
      last_grant <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (freed_mask[slot])
          free[slot] <= 1'b1;
        else if (granting && first_free == SLOT_BITS'(slot))
          free[slot] <= 1'b0;
        if (freed_mask[slot])
          written[slot] <= 1'b0;
        else if (written_mask[slot])
          written[slot] <= 1'b1;
      end
      if (granting)
        last_grant <= grant_index;
    end
  end

  // Track the shared pool by its changes
  // A grant takes from the pool when its partition already owns the guaranteed slots, and a free
  // returns to it when the partition owns more. Only one bank carries last words, so at most one
  // slot is freed per edge. The running count replaces a sum over the four counts, which sat on
  // the grant loop.
  always_comb begin
    pool_take = 1'b0;
    pool_return = 1'b0;
    for (int part = 0; part < 4; part++) begin
      if (grant[part] && !slot_freed[part] && owned[part] >= COUNT_BITS'(SLOTS_GUARANTEED))
        pool_take = 1'b1;
      if (slot_freed[part] && !grant[part] && owned[part] > COUNT_BITS'(SLOTS_GUARANTEED))
        pool_return = 1'b1;
    end
  end

  // Slots owned and tokens unspent, per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_used <= '0;
      for (int part = 0; part < 4; part++) begin
        owned[part] <= '0;
        unspent[part] <= '0;
      end
    end else begin
      if (pool_take && !pool_return)
        shared_used <= shared_used + 1'b1;
      else if (pool_return && !pool_take)
        shared_used <= shared_used - 1'b1;
      for (int part = 0; part < 4; part++) begin
        if (grant[part] && !slot_freed[part])
          owned[part] <= owned[part] + 1'b1;
        else if (slot_freed[part] && !grant[part])
          owned[part] <= owned[part] - 1'b1;
        if (grant[part] && !token_spent[part])
          unspent[part] <= unspent[part] + 1'b1;
        else if (token_spent[part] && !grant[part])
          unspent[part] <= unspent[part] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++)
      candidate_written[part] = written[candidate_slot[part]];
  end

  assign busy = wants[0] || wants[1] || wants[2] || wants[3];

  // Slot and bank rules
  // Each check starts one edge late because the synchronized reset still holds
  // its power-up value at the first edge.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_check
    assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!(bank_read[bank] && bank_write[bank])))
    else $error("fmu_spill_alloc: bank %0d gets a read and a write in one edge", bank);

    assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!bank_read[bank] || written[bank_addr[bank][8:WORD_BITS-1]]))
    else $error("fmu_spill_alloc: refill read of slot %0d before its last write beat", bank_addr[bank][8:WORD_BITS-1]);
  end

  for (genvar part = 0; part < 4; part++) begin : gen_part_check
    assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (32'(unspent[part]) <= TOKENS_MAX))
    else $error("fmu_spill_alloc: partition %0d holds %0d unspent tokens", part, unspent[part]);

    assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!token_spent[part] || unspent[part] != 0 || grant[part]))
    else $error("fmu_spill_alloc: partition %0d spills without a token", part);
  end

  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!busy || free != '0))
  else $error("fmu_spill_alloc: a partition may take a token but no slot is free");

  assert property (@(posedge clk) disable iff (!rst_n) (busy && !any_free) |=> granting)
  else $error("fmu_spill_alloc: no token granted an edge after the candidates ran out");

  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!granting || free[first_free]))
  else $error("fmu_spill_alloc: token granted for slot %0d, which is in use", first_free);

  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (32'(shared_used) == pool_use(owned[0]) + pool_use(owned[1]) + pool_use(owned[2]) + pool_use(owned[3])))
  else $error("fmu_spill_alloc: shared pool count %0d differs from the owned slots", shared_used);
  /* verilator lint_on SYNCASYNCNET */

endmodule

// First set bucket at or above a start
module fmu_part_first (
  input  logic [31:0] bits,
  input  logic [5:0]  from,
  output logic [5:0]  index
);

  logic [31:0] masked;

  // Keep buckets at or above the start
  always_comb begin
    for (int b = 0; b < 32; b++)
      masked[b] = bits[b] && (6'(b) >= from);
  end

  // Pick the lowest, 32 when none is left
  always_comb begin
    index = 6'd32;
    for (int b = 31; b >= 0; b--)
      if (masked[b])
        index = 6'(b);
  end

endmodule

module csum_unit_compress #(
  parameter int INPUTS = 16,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][15:0]  operand,
  output logic [OUTPUTS-1:0][15:0] result
);

  // carry-save adders in one's complement: the carry out of bit 15 comes back in at bit 0,
  // so every row stays 16 bits and the sum of the rows keeps its value modulo 2^16 - 1

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed(input int rows, input int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed(INPUTS, OUTPUTS);

  logic [INPUTS-1:0][15:0] row [LEVELS + 1];

  assign row[0] = operand;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(INPUTS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int REST = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      logic [15:0] carry;

      assign a = row[level][3 * group];
      assign b = row[level][3 * group + 1];
      assign c = row[level][3 * group + 2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign row[level + 1][2 * group] = a ^ b ^ c;
      assign row[level + 1][2 * group + 1] = {carry[14:0], carry[15]};
    end

    // rows left over wait for the next level
    for (genvar spare = 0; spare < REST; spare++) begin : gen_spare
      assign row[level + 1][2 * GROUPS + spare] = row[level][3 * GROUPS + spare];
    end

    for (genvar unused = 2 * GROUPS + REST; unused < INPUTS; unused++) begin : gen_unused
      assign row[level + 1][unused] = '0;
    end
  end

  for (genvar output_row = 0; output_row < OUTPUTS; output_row++) begin : gen_output
    if (output_row < rows_after(INPUTS, LEVELS)) begin : gen_row
      assign result[output_row] = row[LEVELS][output_row];
    end else begin : gen_zero
      assign result[output_row] = '0;
    end
  end

endmodule

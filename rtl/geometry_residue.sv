// ============================================================================
// geometry_residue.sv    16-bit value modulo 3, 5 or 7
// ============================================================================

module geometry_residue #(
  parameter int DIVISOR = 3
) (
  input  logic [15:0] value,
  output logic [2:0]  rest
);

  // 16^length mod DIVISOR
  function automatic int digit_weight(input int length);
    int weight;
    weight = 1;
    for (int step = 0; step < length; step++) begin
      weight = (weight * 16) % DIVISOR;
    end
    return weight;
  endfunction

  // ==========================================================================
  // Nibble residues, one-hot
  // ==========================================================================

  logic [DIVISOR-1:0] nibble_residue [4];

  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      nibble_residue[nibble] = '0;
      for (int digit = 0; digit < 16; digit++) begin
        if (value[4*nibble +: 4] == 4'(digit)) begin
          nibble_residue[nibble][digit % DIVISOR] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Join tree
  // ==========================================================================

  // Each join is (left x 16^length + right) mod DIVISOR: the weight permutes
  // the one-hot bits of the left operand and the add is an AND-OR.
  logic [DIVISOR-1:0] high_pair;
  logic [DIVISOR-1:0] low_pair;
  logic [DIVISOR-1:0] total;

  function automatic logic [DIVISOR-1:0] join_residues(
    input logic [DIVISOR-1:0] left,
    input logic [DIVISOR-1:0] right,
    input int                 length
  );
    logic [DIVISOR-1:0] moved;
    logic [DIVISOR-1:0] sum;
    moved = '0;
    for (int left_value = 0; left_value < DIVISOR; left_value++) begin
      moved[(left_value * digit_weight(length)) % DIVISOR] = left[left_value];
    end
    sum = '0;
    for (int left_value = 0; left_value < DIVISOR; left_value++) begin
      for (int right_value = 0; right_value < DIVISOR; right_value++) begin
        sum[(left_value + right_value) % DIVISOR] = sum[(left_value + right_value) % DIVISOR] |
                                                    (moved[left_value] & right[right_value]);
      end
    end
    return sum;
  endfunction

  assign high_pair = join_residues(nibble_residue[3], nibble_residue[2], 1);
  assign low_pair  = join_residues(nibble_residue[1], nibble_residue[0], 1);
  assign total     = join_residues(high_pair, low_pair, 2);

  always_comb begin
    rest = '0;
    for (int rest_value = 0; rest_value < DIVISOR; rest_value++) begin
      rest = rest | ({3{total[rest_value]}} & 3'(rest_value));
    end
  end

endmodule

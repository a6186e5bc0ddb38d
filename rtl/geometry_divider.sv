// ============================================================================
// geometry_divider.sv    six radix-16 digits of a division by 3, 5 or 7
// ============================================================================

module geometry_divider #(
  parameter int DIVISOR = 3
) (
  input  logic [2:0]  incoming,
  input  logic [23:0] digits,
  output logic [23:0] quotient,
  output logic [2:0]  rest
);

  localparam int DIGITS = 6;
  localparam int LEVELS = 3;

  // 16^length mod DIVISOR
  function automatic int digit_weight(input int length);
    int weight;
    weight = 1;
    for (int step = 0; step < length; step++) begin
      weight = (weight * 16) % DIVISOR;
    end
    return weight;
  endfunction

  // (16 rest + digit) / DIVISOR for every rest and digit
  function automatic logic [DIVISOR*64-1:0] quotient_table();
    logic [DIVISOR*64-1:0] table_bits;
    for (int value = 0; value < DIVISOR; value++) begin
      for (int digit = 0; digit < 16; digit++) begin
        table_bits[(value*16+digit)*4 +: 4] = 4'((16 * value + digit) / DIVISOR);
      end
    end
    return table_bits;
  endfunction

  localparam logic [DIVISOR*64-1:0] QUOTIENTS = quotient_table();

  // ==========================================================================
  // Residues and prefix tree
  // ==========================================================================

  // The string {incoming, digit 5, ..., digit 0} is read as radix-16 digits,
  // most significant first, and element 0 is the incoming rest. Residues are
  // one-hot. A Sklansky tree follows: after level l each element holds the
  // residue of the string from the start of its 2^(l+1) block. Joining a
  // block to the one before multiplies the left residue by 16^length, a fixed
  // permutation of the one-hot bits, and adds modulo DIVISOR as an AND-OR.
  logic [DIVISOR-1:0] prefix [LEVELS+1][DIGITS+1];

  always_comb begin
    int                 partner;
    logic [DIVISOR-1:0] moved;
    logic [DIVISOR-1:0] sum;

    for (int index = 0; index <= DIGITS; index++) begin
      prefix[0][index] = '0;
    end
    for (int value = 0; value < DIVISOR; value++) begin
      prefix[0][0][value] = (incoming == 3'(value));
    end
    for (int index = 1; index <= DIGITS; index++) begin
      for (int digit = 0; digit < 16; digit++) begin
        if (digits[4*(DIGITS-index) +: 4] == 4'(digit)) begin
          prefix[0][index][digit % DIVISOR] = 1'b1;
        end
      end
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int index = 0; index <= DIGITS; index++) begin
        prefix[level+1][index] = prefix[level][index];
        if ((index >> level) % 2 == 1) begin
          partner = ((index >> level) << level) - 1;
          moved   = '0;
          for (int value = 0; value < DIVISOR; value++) begin
            moved[(value * digit_weight(index - partner)) % DIVISOR] = prefix[level][partner][value];
          end
          sum = '0;
          for (int left = 0; left < DIVISOR; left++) begin
            for (int right = 0; right < DIVISOR; right++) begin
              sum[(left + right) % DIVISOR] = sum[(left + right) % DIVISOR] |
                                              (moved[left] & prefix[level][index][right]);
            end
          end
          prefix[level+1][index] = sum;
        end
      end
    end
  end

  // ==========================================================================
  // Quotient digits and rest
  // ==========================================================================

  always_comb begin
    logic [3:0] digit;
    logic [3:0] value_digit;
    quotient = '0;
    for (int index = 1; index <= DIGITS; index++) begin
      digit = digits[4*(DIGITS-index) +: 4];
      for (int value = 0; value < DIVISOR; value++) begin
        value_digit = QUOTIENTS[(value*16 + 32'(digit))*4 +: 4];
        quotient[4*(DIGITS-index) +: 4] = quotient[4*(DIGITS-index) +: 4] |
                                          ({4{prefix[LEVELS][index-1][value]}} & value_digit);
      end
    end
  end

  always_comb begin
    rest = '0;
    for (int value = 0; value < DIVISOR; value++) begin
      rest = rest | ({3{prefix[LEVELS][DIGITS][value]}} & 3'(value));
    end
  end

endmodule

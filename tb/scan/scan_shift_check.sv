// Pseudo-random shift into every scan chain at once, checked at scan_out
module scan_shift_check #(
  parameter int CHAINS = 2,
  parameter realtime PERIOD = 10ns
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 16384;

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  int unsigned compared [CHAINS];
  int unsigned errors [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    int unsigned pattern;
    int unsigned longest;
    int unsigned cycles;
    int unsigned failed;
    int unsigned total;
    bit expected;

    // chain list
    pattern = 512;
    void'($value$plusargs("pattern=%d", pattern));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value) || value < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted_%0d=%%d", chain), value));
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'h1234_5679 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      errors[chain] = 0;
    end
    cycles = longest + pattern;
    if (cycles >= MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles exceed the history of %0d", cycles, MAX_CYCLES);
    end

    // shift: drive, rising edge, then compare before the falling edge
    clock = 1'b0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2);
      clock = 1'b1;
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain] + 1] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d, shift %0d, bit %0d: scan_out %b, expected %b", chain,
                cycle, cycle - length[chain] + 1, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      clock = 1'b0;
    end

    // verdict
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string parity;
      parity = inverted[chain] ? "inverted" : "not inverted";
      $display("scan shift: chain %0d, %0d flops, %s, %0d bits compared, %0d wrong", chain,
        length[chain], parity, compared[chain], errors[chain]);
      total += compared[chain];
      if (errors[chain] != 0 || compared[chain] < pattern) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains lost or flipped bits", failed, CHAINS);
    end
    $display("scan shift: PASS, %0d chains, %0d shifts, %0d bits compared", CHAINS, cycles, total);
    $finish;
  end

endmodule

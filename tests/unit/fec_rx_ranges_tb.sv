// Port-level test of fec_rx: a format's covered ranges are taken at beat 0 and kept for the whole flit.
//
// Todiramphus-FEC specification, "Beat sequencer and enable": the format, with its covered ranges and its CRC
// set, is taken from the flit-side copy in the cycle that beat 0 is on flit_in_data and kept for the whole flit;
// a configuration refresh applies from the next flit. Todiramphus-FEC interface, "Register map": a write to a
// format register ends when the copy is refreshed. Each case stops a flit after beat g (0, 7 or 14), writes the
// range of one codeword of the format in use while the beats wait, and sends the rest of the flit only after the
// write has ended. The flit carries one symbol error whose position lies inside the range on one side of the
// write and outside it on the other; it must leave decoded with the range of its beat 0, and the next flit, with
// the same error, with the new range. Both ends of the range (lo and hi), all three codewords and both directions
// (narrowed and widened) are tried.
//
// The syndrome matrices cover every position of format 0, so the located position is always the error's and only
// the range decides whether the byte is patched. The expected output comes from the test's own decoder, written
// from the specification's sections "Field, positions and syndromes", "Error location" and "CRC", which forms S0
// and S1 from the received bytes, locates with the flit's range and runs the CRC set written here.
module fec_rx_ranges_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import fec_rx_tb_pkg::*;

  localparam realtime FLIT_HALF  = 0.4651;
  localparam realtime FAB_HALF   = 1.25;
  localparam realtime FAB_OFFSET = 0.37;
  localparam realtime FLIT_DRIVE = 0.1;
  localparam realtime FAB_DRIVE  = 0.3;
  localparam int      RESET_CYCLES   = 10;
  localparam int      BUS_WAIT_LIMIT = 64;
  localparam int      STATUS_POLLS   = 100;
  localparam int      LAST_TO_OUT    = 25;
  localparam int      SEED           = 38;

  // STATUS fields
  localparam int STATUS_RELOADING  = 1;
  localparam int STATUS_SET_VALID  = 2;
  localparam int STATUS_LOADED_SET = 3;
  localparam int STATUS_ENABLED    = 4;

  localparam logic [63:0] RESIDUE = 64'h3C5A_96E1_0F78_D24B;

  // Gaps after these beats hold the flit while the range is written
  localparam int GAP_BEATS [3] = '{0, 7, 14};

  // Clocks
  logic clk_flit = 1'b0;
  logic clk_fab = 1'b0;

  always #(FLIT_HALF) clk_flit = !clk_flit;

  initial begin
    #(FAB_OFFSET);
    forever #(FAB_HALF) clk_fab = !clk_fab;
  end

  // Design ports
  logic         rst_flit_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         flit_in_valid = 1'b0;
  logic [127:0] flit_in_data = '0;
  logic         flit_out_valid;
  logic [127:0] flit_out_data;
  logic         flit_out_first;
  logic         flit_out_last;
  logic         flit_out_corrected;
  logic         flit_out_uncorrectable;
  logic         flit_out_crc_error;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // The only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  fec_rx dut (
    .clk_flit              (clk_flit),
    .rst_flit_n            (rst_flit_n),
    .flit_in_valid         (flit_in_valid),
    .flit_in_data          (flit_in_data),
    .flit_out_valid        (flit_out_valid),
    .flit_out_data         (flit_out_data),
    .flit_out_first        (flit_out_first),
    .flit_out_last         (flit_out_last),
    .flit_out_corrected    (flit_out_corrected),
    .flit_out_uncorrectable(flit_out_uncorrectable),
    .flit_out_crc_error    (flit_out_crc_error),
    .clk_fab               (clk_fab),
    .rst_fab_n             (rst_fab_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Results
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("%0t: %s", $realtime, message);
  endfunction

  // Cycle count of clk_flit; the scenario and the monitor read it between edges
  int flit_cycle = 0;

  always @(posedge clk_flit)
    flit_cycle <= flit_cycle + 1;

  // Flits that must leave, in order, each with the cycle of its last beat on flit_in_data
  typedef struct {
    string         name;
    logic [2047:0] data;
    bit            corrected;
    bit            uncorrectable;
    bit            crc_error;
    int            last_cycle;
  } expected_t;

  expected_t expected [$];
  int        out_beat = 0;
  int        flits_out = 0;
  int        count_corrected = 0;
  int        count_uncorrectable = 0;
  int        count_crc_errors = 0;
  bit        monitor_on = 1'b0;

  // Output monitor, sampled between edges. Every beat out must belong to the flit at the head of the queue,
  // leave 25 cycles after the last beat in and carry its flags on the last beat only.
  always @(negedge clk_flit) begin
    if (monitor_on) begin
      if ($isunknown({flit_out_valid, flit_out_first, flit_out_last, flit_out_corrected, flit_out_uncorrectable,
                      flit_out_crc_error})) begin
        fail($sformatf("cycle %0d: flit output flags unknown", flit_cycle));
      end else if (flit_out_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("cycle %0d: beat %0d out with no flit expected", flit_cycle, out_beat));
        end else begin
          if (flit_cycle != expected[0].last_cycle + LAST_TO_OUT - 15 + out_beat)
            fail($sformatf("cycle %0d: %s beat %0d out, expected in cycle %0d", flit_cycle, expected[0].name,
                           out_beat, expected[0].last_cycle + LAST_TO_OUT - 15 + out_beat));
          if (flit_out_data !== expected[0].data[128*out_beat +: 128])
            fail($sformatf("cycle %0d: %s beat %0d out with wrong data", flit_cycle, expected[0].name, out_beat));
          if (flit_out_first !== (out_beat == 0) || flit_out_last !== (out_beat == 15))
            fail($sformatf("cycle %0d: %s beat %0d out with first %b last %b", flit_cycle, expected[0].name,
                           out_beat, flit_out_first, flit_out_last));
          if (out_beat == 15) begin
            if ({flit_out_corrected, flit_out_uncorrectable, flit_out_crc_error}
                !== {expected[0].corrected, expected[0].uncorrectable, expected[0].crc_error})
              fail($sformatf("cycle %0d: %s out with corrected %b uncorrectable %b crc_error %b, expected %b %b %b",
                             flit_cycle, expected[0].name, flit_out_corrected, flit_out_uncorrectable,
                             flit_out_crc_error, expected[0].corrected, expected[0].uncorrectable,
                             expected[0].crc_error));
          end else if (flit_out_corrected || flit_out_uncorrectable || flit_out_crc_error) begin
            fail($sformatf("cycle %0d: %s beat %0d out with a flag", flit_cycle, expected[0].name, out_beat));
          end
        end
        if (out_beat == 15) begin
          if (expected.size() > 0)
            void'(expected.pop_front());
          flits_out++;
        end
        out_beat = (out_beat + 1) % 16;
      end else if (flit_out_first || flit_out_last || flit_out_corrected || flit_out_uncorrectable
                   || flit_out_crc_error) begin
        fail($sformatf("cycle %0d: output flag high without flit_out_valid", flit_cycle));
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic bus_transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int   waits = 0;
    logic ready;
    logic response;

    @(posedge clk_fab);
    #(FAB_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1)
      $fatal(1, "%0t: bus not ready for the transfer to %04h", $realtime, addr);

    @(posedge clk_fab);
    #(FAB_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    forever begin
      @(negedge clk_fab);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge clk_fab);
      if ($isunknown({ready, response}))
        $fatal(1, "%0t: %s %04h: hreadyout %b hresp %b", $realtime, write ? "write" : "read", addr, ready, response);
      if (ready)
        break;
      if (++waits > BUS_WAIT_LIMIT)
        $fatal(1, "%0t: %s %04h: no response after %0d wait states", $realtime, write ? "write" : "read", addr,
               waits);
    end
    error = response;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bus_transfer(addr, 1'b1, data, rdata, error);
    if (error)
      fail($sformatf("write %04h: ERROR response", addr));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] value);
    bit error;
    bus_transfer(addr, 1'b0, 32'h0, value, error);
    if (error)
      fail($sformatf("read %04h: ERROR response", addr));
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected_value, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected_value)
      fail($sformatf("%s reads %0h, expected %0h", name, value, expected_value));
  endtask

  // Polls STATUS until the engine is enabled with set 0 loaded and no reload running
  task automatic wait_loaded();
    logic [31:0] value;
    bit          error;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      bus_transfer(ADDR_STATUS, 1'b0, 32'h0, value, error);
      if (!error && value[STATUS_ENABLED] && value[STATUS_SET_VALID] && !value[STATUS_RELOADING]) begin
        if (value[STATUS_LOADED_SET])
          fail($sformatf("STATUS %h: set 1 loaded, expected set 0", value));
        return;
      end
    end
    $fatal(1, "%0t: engine not enabled and loaded after %0d reads of STATUS", $realtime, STATUS_POLLS);
  endtask

  // Configuration
  // CRC set 0 has A = 0 and B_lo the identity over bytes 0 to 249, so a flit passes when bytes 240 to 247 (the low
  // half of beat 15) equal the residue after correction.
  function automatic logic [127:0] crc_row(int row);
    if (row >= 32 && row < 64)
      return {64'd1 << (2 * (row - 32) + 1), 64'd1 << (2 * (row - 32))};
    if (row == 96)
      return '1;
    if (row == 97)
      return {6'd0, {122{1'b1}}};
    if (row == 98)
      return {RESIDUE, 64'hFFFF_FFFF_FFFF_FFFF};
    return '0;
  endfunction

  // The range registers of format 0, one of them written at a time
  format_t format_now;

  task automatic write_range(int codeword, format_t format);
    if (codeword < 2)
      reg_write(ADDR_FMT_CW01, format_cw01(format));
    else
      reg_write(ADDR_FMT_CW2, format_cw2(format));
    format_now = format;
  endtask

  task automatic configure();
    logic [255:0] word;
    logic [127:0] row;

    format_now = format_full(1'b0);
    for (int macro = 0; macro < 4; macro++)
      for (int beat = 0; beat < 16; beat++) begin
        word = syndrome_word(format_now, macro, beat);
        for (int part = 0; part < 8; part++)
          reg_write(syndrome_address(macro, 0, beat, part), word[32*part +: 32]);
      end
    for (int index = 0; index < 99; index++) begin
      row = crc_row(index);
      for (int part = 0; part < 4; part++)
        reg_write(crc_address(0, index, part), row[32*part +: 32]);
    end
    reg_write(ADDR_FMT_CW01, format_cw01(format_now));
    reg_write(ADDR_FMT_CW2, format_cw2(format_now));
    reg_write(ADDR_CTRL, 32'h0000_0001);
  endtask

  // Code: a flit with the residue in bytes 240 to 247 and the check bytes of each codeword at positions 1 and 0
  function automatic logic [2047:0] clean_flit();
    logic [2047:0] flit = random_flit();
    flit[128*15 +: 64] = RESIDUE;
    for (int c = 0; c < 3; c++) begin
      logic [7:0] d0 = 0;
      logic [7:0] d1 = 0;
      logic [7:0] r1;
      for (int p = 2; p < CODEWORD_LENGTH[c]; p++) begin
        d0 ^= flit[8*byte_of(c, p) +: 8];
        d1 ^= gf_mul(flit[8*byte_of(c, p) +: 8], alpha_power[p]);
      end
      r1 = gf_div(d0 ^ d1, 8'h01 ^ alpha_power[1]);
      flit[8*byte_of(c, 1) +: 8] = r1;
      flit[8*byte_of(c, 0) +: 8] = d0 ^ r1;
    end
    return flit;
  endfunction

  // Decoder: every position is covered by the matrices; the ranges decide what may be patched
  function automatic void decode(logic [2047:0] received, format_t format, output logic [2047:0] data,
                                 output bit corrected, output bit uncorrectable, output bit crc_error);
    data = received;
    corrected = 0;
    uncorrectable = 0;
    for (int c = 0; c < 3; c++) begin
      logic [7:0] s0 = 0;
      logic [7:0] s1 = 0;
      int         p;
      for (int q = 0; q < CODEWORD_LENGTH[c]; q++) begin
        s0 ^= received[8*byte_of(c, q) +: 8];
        s1 ^= gf_mul(received[8*byte_of(c, q) +: 8], alpha_power[q]);
      end
      if (s0 == 0 && s1 == 0)
        continue;
      if (s0 == 0 || s1 == 0) begin
        uncorrectable = 1;
        continue;
      end
      p = (alpha_log[s1] - alpha_log[s0] + 255) % 255;
      if (p >= int'(format.lo[c]) && p <= int'(format.hi[c]) && p <= CODEWORD_LENGTH[c] - 1) begin
        int b = byte_of(c, p);
        data[8*b +: 8] = data[8*b +: 8] ^ s0;
        corrected = 1;
      end else begin
        uncorrectable = 1;
      end
    end
    crc_error = data[128*15 +: 64] != RESIDUE;
  endfunction

  // Flit stimulus, one call a cycle; returns the cycle driven
  task automatic drive_cycle(bit valid, logic [127:0] data, output int driven);
    @(posedge clk_flit);
    #(FLIT_DRIVE);
    flit_in_valid = valid;
    flit_in_data = valid ? data : {4{$urandom}};
    driven = flit_cycle;
  endtask

  task automatic idle(int cycles);
    int driven;
    for (int c = 0; c < cycles; c++)
      drive_cycle(1'b0, '0, driven);
  endtask

  task automatic send_beats(logic [2047:0] flit, int first, int last, output int last_cycle);
    for (int beat = first; beat <= last; beat++)
      drive_cycle(1'b1, flit[128*beat +: 128], last_cycle);
  endtask

  // A flit with one error at position p of codeword c, expected as decoded with the given ranges. The test's
  // intent (patched exactly when p lies in the range) is checked against its own decoder.
  function automatic expected_t expect_flit(string name, logic [2047:0] received, format_t format, int c, int p);
    expected_t flit;
    bit        in_range = p >= int'(format.lo[c]) && p <= int'(format.hi[c]);
    flit.name = name;
    decode(received, format, flit.data, flit.corrected, flit.uncorrectable, flit.crc_error);
    if (flit.corrected != in_range || flit.uncorrectable == in_range)
      $fatal(1, "%s: the test's decoder gives corrected %b uncorrectable %b for position %0d of codeword %0d in %s",
             name, flit.corrected, flit.uncorrectable, p, c,
             $sformatf("[%0d, %0d]", format.lo[c], format.hi[c]));
    return flit;
  endfunction

  // Sequence
  initial begin
    logic [31:0] value;
    bit          error;
    int          flits_sent;
    int          cases;

    $timeformat(-9, 3, " ns", 0);
    flits_sent = 0;
    cases = 0;
    gf_init();
    random_seed(SEED);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_flit);
        #(FLIT_DRIVE);
        rst_flit_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_fab);
        #(FAB_DRIVE);
        rst_fab_n = 1'b1;
      end
    join
    @(negedge clk_flit);
    monitor_on = 1'b1;

    // Not-ready after power-up, then set-up while disabled
    error = 1'b1;
    for (int poll = 0; poll < STATUS_POLLS && error; poll++)
      bus_transfer(ADDR_STATUS, 1'b0, 32'h0, value, error);
    if (error)
      $fatal(1, "%0t: STATUS still ends with ERROR after %0d reads", $realtime, STATUS_POLLS);
    configure();
    wait_loaded();
    reg_write(ADDR_COUNTER_CLEAR, 32'h1);

    // Check of the code: a clean flit leaves unchanged and passes
    begin
      automatic logic [2047:0] flit = clean_flit();
      expected_t               out;
      int                      last_cycle;
      out.name = "clean flit";
      decode(flit, format_now, out.data, out.corrected, out.uncorrectable, out.crc_error);
      if (out.data != flit || out.corrected || out.uncorrectable || out.crc_error)
        $fatal(1, "the test's encoder gives a flit that its decoder does not pass");
      send_beats(flit, 0, 15, last_cycle);
      out.last_cycle = last_cycle;
      expected.push_back(out);
      flits_sent++;
      idle(LAST_TO_OUT + 4);
    end

    foreach (GAP_BEATS[g])
      for (int c = 0; c < 3; c++)
        for (int upper = 0; upper < 2; upper++)
          for (int narrow = 0; narrow < 2; narrow++) begin
            automatic format_t    full = format_full(1'b0);
            automatic format_t    limited = full;
            automatic int         p = random_range(1, CODEWORD_LENGTH[c] - 2);
            automatic logic [7:0] e = random_nonzero_byte();
            int                   i;
            format_t              range_before;
            format_t              range_after;
            logic [2047:0]        held;
            logic [2047:0]        next;
            expected_t            out;
            int                   last_cycle;
            string                name;

            // The limited range leaves p out at one end
            if (upper != 0)
              limited.hi[c] = 7'(p - 1);
            else
              limited.lo[c] = 7'(p + 1);
            range_before = narrow != 0 ? full : limited;
            range_after = narrow != 0 ? limited : full;
            name = $sformatf("codeword %0d position %0d, %s [%0d, %0d] to [%0d, %0d] after beat %0d", c, p,
                             upper != 0 ? "hi" : "lo", range_before.lo[c], range_before.hi[c], range_after.lo[c],
                             range_after.hi[c],
                             GAP_BEATS[g]);
            write_range(c, range_before);

            held = clean_flit();
            i = byte_of(c, p);
            held[8*i +: 8] = held[8*i +: 8] ^ e;
            next = clean_flit();
            next[8*i +: 8] = next[8*i +: 8] ^ e;

            // The held flit: beats 0 to g, the write while it waits, then the rest
            send_beats(held, 0, GAP_BEATS[g], last_cycle);
            idle(2);
            write_range(c, range_after);
            idle(3);
            send_beats(held, GAP_BEATS[g] + 1, 15, last_cycle);
            out = expect_flit({"held flit, ", name}, held, range_before, c, p);
            out.last_cycle = last_cycle;
            expected.push_back(out);
            count_corrected += out.corrected;
            count_uncorrectable += out.uncorrectable;
            count_crc_errors += out.crc_error;

            // The next flit, back to back, takes the new range
            send_beats(next, 0, 15, last_cycle);
            out = expect_flit({"next flit, ", name}, next, range_after, c, p);
            out.last_cycle = last_cycle;
            expected.push_back(out);
            count_corrected += out.corrected;
            count_uncorrectable += out.uncorrectable;
            count_crc_errors += out.crc_error;

            idle(LAST_TO_OUT + 4);
            if (expected.size() != 0)
              fail($sformatf("%s: %0d flits not out", name, expected.size()));
            expected.delete();
            flits_sent += 2;
            cases++;
            $display("case %0d: %s", cases, name);
          end

    reg_write(ADDR_FMT_CW01, format_cw01(format_full(1'b0)));
    reg_write(ADDR_FMT_CW2, format_cw2(format_full(1'b0)));
    if (flits_out != flits_sent)
      fail($sformatf("%0d flits out, %0d sent", flits_out, flits_sent));
    reg_check(ADDR_FLITS, 32'(flits_sent), "FLITS");
    reg_check(ADDR_CORRECTED, 32'(count_corrected), "CORRECTED");
    reg_check(ADDR_UNCORRECTABLE, 32'(count_uncorrectable), "UNCORRECTABLE");
    reg_check(ADDR_CRC_ERRORS, 32'(count_crc_errors), "CRC_ERRORS");
    reg_check(ADDR_UNCHECKED, 32'h0, "UNCHECKED");

    $display("%0d cases, %0d flits out, %0d corrected, %0d uncorrectable, %0d CRC errors", cases, flits_out,
             count_corrected, count_uncorrectable, count_crc_errors);
    if (failures == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL");
      $fatal(1, "%0d failures", failures);
    end
  end

  // Watchdog
  initial begin
    #(200us);
    $fatal(1, "watchdog: the test did not end within 200 us");
  end

endmodule

// Port-level test of fec_rx: beat 0 of a flit in the first cycle after a one-cycle flit reset
module fec_rx_reset_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FLIT_HALF  = 0.4651;
  localparam realtime FAB_HALF   = 1.25;
  localparam realtime FAB_OFFSET = 0.37;
  localparam realtime FLIT_DRIVE = 0.1;
  localparam realtime FAB_DRIVE  = 0.3;
  localparam int      RESET_CYCLES    = 10;
  localparam int      BUS_WAIT_LIMIT  = 64;
  localparam int      STATUS_POLLS    = 100;
  localparam int      LAST_TO_OUT     = 25;
  localparam int      QUIET_CYCLES    = 80;

  localparam logic [15:0] CTRL          = 16'h0000;
  localparam logic [15:0] RESET_STATUS  = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0100;
  localparam logic [15:0] COUNTER_CLEAR = 16'h0104;
  localparam logic [15:0] FLITS         = 16'h0110;
  localparam logic [15:0] CRC_ERRORS    = 16'h011C;
  localparam logic [15:0] UNCHECKED     = 16'h0120;
  localparam logic [15:0] SYNDROME      = 16'h4000;
  localparam logic [15:0] CRC           = 16'h6000;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // STATUS fields
  localparam int STATUS_RELOADING  = 1;
  localparam int STATUS_SET_VALID  = 2;
  localparam int STATUS_LOADED_SET = 3;
  localparam int STATUS_ENABLED    = 4;

  localparam logic [63:0] RESIDUE = 64'h5EED_C0DE_0F1E_2D3C;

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

  // Flits that must leave, in order, each with the cycle of its beat 0 on flit_in_data
  typedef struct {
    logic [2047:0] data;
    int            first_cycle;
  } expected_t;

  expected_t expected [$];
  int        out_beat = 0;
  int        beats_out = 0;
  int        flits_out = 0;
  int        stray_first = 0;
  bit        monitor_on = 1'b0;

  // Output monitor, sampled between edges. Every beat out must belong to the flit at the head of the queue.
  always @(negedge clk_flit) begin
    if (monitor_on) begin
      if ($isunknown({flit_out_valid, flit_out_first, flit_out_last, flit_out_corrected, flit_out_uncorrectable,
                      flit_out_crc_error})) begin
        fail($sformatf("cycle %0d: flit output flags unknown", flit_cycle));
      end else if (flit_out_valid) begin
        beats_out++;
        if (expected.size() == 0) begin
          if (out_beat == 0)
            stray_first = flit_cycle;
          if (out_beat == 15)
            fail($sformatf("cycles %0d to %0d: a flit out with none expected, crc_error %b", stray_first, flit_cycle,
                           flit_out_crc_error));
        end else begin
          if (flit_cycle != expected[0].first_cycle + LAST_TO_OUT + out_beat)
            fail($sformatf("cycle %0d: beat %0d out, expected in cycle %0d", flit_cycle, out_beat,
                           expected[0].first_cycle + LAST_TO_OUT + out_beat));
          if (flit_out_data !== expected[0].data[128*out_beat +: 128])
            fail($sformatf("cycle %0d: beat %0d out with wrong data", flit_cycle, out_beat));
          if (flit_out_first !== (out_beat == 0) || flit_out_last !== (out_beat == 15))
            fail($sformatf("cycle %0d: beat %0d out with first %b last %b", flit_cycle, out_beat, flit_out_first,
                           flit_out_last));
          if (flit_out_corrected || flit_out_uncorrectable || flit_out_crc_error)
            fail($sformatf("cycle %0d: beat %0d out with corrected %b uncorrectable %b crc_error %b, expected 0 0 0",
                           flit_cycle, out_beat, flit_out_corrected, flit_out_uncorrectable, flit_out_crc_error));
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

  // Polls STATUS until the engine is enabled with set 0 loaded and no reload running. Reads end with ERROR while
  // the fabric side still sees the flit side not ready after a reset.
  task automatic wait_loaded();
    logic [31:0] value;
    bit          error;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      bus_transfer(STATUS, 1'b0, 32'h0, value, error);
      if (!error && value[STATUS_ENABLED] && value[STATUS_SET_VALID] && !value[STATUS_RELOADING]) begin
        if (value[STATUS_LOADED_SET])
          fail($sformatf("STATUS %h: set 1 loaded, expected set 0", value));
        return;
      end
    end
    $fatal(1, "%0t: engine not enabled and loaded after %0d reads of STATUS", $realtime, STATUS_POLLS);
  endtask

  // Configuration
  // Zero syndrome matrices leave every lane uncovered, so flits leave unchanged. CRC set 0 has A = 0 and B_lo the
  // identity over bytes 0 to 249, so a flit passes when the low half of its beat 15 equals the residue.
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

  task automatic configure();
    logic [127:0] row;

    // The staging register keeps its parts between words, so after the first word only part 7 is written.
    for (int part = 0; part < 7; part++)
      reg_write(SYNDROME | 16'(part << 2), 32'h0);
    for (int macro = 0; macro < 4; macro++)
      for (int beat = 0; beat < 16; beat++)
        reg_write(SYNDROME | 16'(macro << 11) | 16'(beat << 5) | 16'(7 << 2), 32'h0);

    for (int index = 0; index < 99; index++) begin
      row = crc_row(index);
      for (int part = 0; part < 4; part++)
        reg_write(CRC | 16'(index << 4) | 16'(part << 2), row[32*part +: 32]);
    end

    reg_write(CTRL, 32'h0000_0001);
  endtask

  // Flit stimulus, one call a cycle; returns the cycle driven
  task automatic drive_cycle(bit reset, bit valid, logic [127:0] data, output int driven);
    @(posedge clk_flit);
    #(FLIT_DRIVE);
    rst_flit_n = !reset;
    flit_in_valid = valid;
    flit_in_data = valid ? data : {4{$urandom}};
    driven = flit_cycle;
  endtask

  task automatic idle(int cycles);
    int driven;
    for (int c = 0; c < cycles; c++)
      drive_cycle(1'b0, 1'b0, '0, driven);
  endtask

  function automatic logic [2047:0] good_flit();
    logic [2047:0] flit;
    for (int word = 0; word < 64; word++)
      flit[32*word +: 32] = $urandom;
    flit[128*15 +: 64] = RESIDUE;
    return flit;
  endfunction

  // Sixteen beats back to back; the flit is expected out when it must be taken
  task automatic send_flit(logic [2047:0] flit, bit taken, output int first_cycle);
    int driven;
    for (int beat = 0; beat < 16; beat++) begin
      drive_cycle(1'b0, 1'b1, flit[128*beat +: 128], driven);
      if (beat == 0) begin
        first_cycle = driven;
        if (taken)
          expected.push_back('{data: flit, first_cycle: driven});
      end
    end
  endtask

  // Cycle 0 idle, or a one-cycle flit reset, then beat 0 in cycle 1. With traffic, a flit is in cycles -16 to -1.
  task automatic reset_case(bit reset, bit traffic, output int first_cycle);
    int zero_cycle;
    if (traffic)
      send_flit(good_flit(), !reset, first_cycle);
    drive_cycle(reset, 1'b0, '0, zero_cycle);
    send_flit(good_flit(), !reset, first_cycle);
    if (first_cycle != zero_cycle + 1)
      $fatal(1, "beat 0 in cycle %0d, the reset in cycle %0d", first_cycle, zero_cycle);
  endtask

  // Sequence
  initial begin
    int          first_cycle;
    int          beats_before;
    int          flits_before;
    logic [31:0] value;
    bit          error;
    string       name;

    $timeformat(-9, 3, " ns", 0);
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
      bus_transfer(STATUS, 1'b0, 32'h0, value, error);
    if (error)
      $fatal(1, "%0t: STATUS still ends with ERROR after %0d reads", $realtime, STATUS_POLLS);
    configure();
    wait_loaded();
    reg_write(RESET_STATUS, 32'h1);
    reg_check(RESET_STATUS, 32'h0, "RESET_STATUS after its clear");

    for (int traffic = 0; traffic < 2; traffic++) begin
      // Control: the same cycles without the reset, so every flit leaves and counts
      name = traffic != 0 ? "in traffic" : "idle";
      reg_write(COUNTER_CLEAR, 32'h1);
      flits_before = flits_out;
      reset_case(1'b0, traffic[0], first_cycle);
      idle(LAST_TO_OUT + 16 + 20);
      if (expected.size() != 0 || flits_out != flits_before + traffic + 1)
        fail($sformatf("control %s: %0d of %0d flits out", name, flits_out - flits_before, traffic + 1));
      reg_check(FLITS, 32'(traffic + 1), {"control ", name, ": FLITS"});
      reg_check(CRC_ERRORS, 32'h0, {"control ", name, ": CRC_ERRORS"});
      reg_check(UNCHECKED, 32'h0, {"control ", name, ": UNCHECKED"});
      $display("control %s: beat 0 in cycle %0d without a reset, %0d flits out", name, first_cycle,
               flits_out - flits_before);

      // One-cycle flit reset, beat 0 in the next cycle: nothing leaves and nothing counts
      beats_before = beats_out;
      reset_case(1'b1, traffic[0], first_cycle);
      idle(QUIET_CYCLES);
      wait_loaded();
      reg_check(RESET_STATUS, 32'h1, {"reset ", name, ": RESET_STATUS"});
      reg_write(RESET_STATUS, 32'h1);
      reg_check(FLITS, 32'h0, {"reset ", name, ": FLITS"});
      reg_check(UNCHECKED, 32'h0, {"reset ", name, ": UNCHECKED"});
      if (beats_out != beats_before)
        fail($sformatf("reset %s: %0d beats out from beat 0 in cycle %0d to cycle %0d", name,
                       beats_out - beats_before, first_cycle, flit_cycle));
      $display("reset %s: beat 0 in cycle %0d after a one-cycle reset, %0d beats out by cycle %0d", name,
               first_cycle, beats_out - beats_before, flit_cycle);

      // The engine takes flits again after the refresh
      flits_before = flits_out;
      send_flit(good_flit(), 1'b1, first_cycle);
      idle(LAST_TO_OUT + 20);
      if (expected.size() != 0 || flits_out != flits_before + 1)
        fail($sformatf("after reset %s: flit sent in cycle %0d did not leave", name, first_cycle));
      reg_check(FLITS, 32'h1, {"after reset ", name, ": FLITS"});
    end

    $display("%0d flits out, %0d beats", flits_out, beats_out);
    if (failures == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL");
      $fatal(1, "%0d failures", failures);
    end
  end

endmodule

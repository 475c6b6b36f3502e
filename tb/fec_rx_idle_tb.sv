// Idle workload of fec_rx for power: a format loaded over AHB, a few flits, then the clocks alone
module fec_rx_idle_tb;

  // A tick of 100 fs holds both periods exactly (930.2 and 892.9 ps)
  timeunit 1ns;
  timeprecision 100fs;

  import fec_rx_tb_pkg::*;

  localparam longint FAB_PERIOD_FS = 2_500_000;
  localparam longint FAB_HIGH_FS   = 1_250_000;
  localparam longint FLIT_DRIVE_FS = 100_000;
  localparam longint FAB_DRIVE_FS  = 250_000;
  localparam int RESET_CYCLES   = 12;
  localparam int BUS_WAIT_LIMIT = 64;
  localparam int STATUS_POLLS   = 40;
  localparam int DRAIN_CYCLES   = 100;
  localparam int REPORT_LIMIT   = 20;

  // CRC-64 with the ECMA-182 polynomial over bytes 0 to 241, its value in bytes 242 to 249
  localparam crc_def_t CRC64 = '{random: 0, width: 64, poly: 64'h42F0_E1EB_A9EA_3693, init: '1, xorout: '1,
                                 first: 0, last: 241};

  // STATUS fields
  localparam int STATUS_RELOADING  = 1;
  localparam int STATUS_SET_VALID  = 2;
  localparam int STATUS_LOADED_SET = 3;
  localparam int STATUS_ENABLED    = 4;

  // Run settings
  real period_ns    = 0.9302;
  int  flit_count   = 8;
  int  idle_cycles  = 2000;
  int  idle_from_ns = 0;
  int  seed         = 1;

  // Clocks, placed so that no edge falls on either end of the idle window
  longint flit_period_fs;
  longint flit_high_fs;
  longint flit_offset_fs;
  longint fab_offset_fs;
  longint window_start_fs;
  longint window_end_fs;
  logic clk_flit = 1'b0;
  logic clk_fab = 1'b0;
  bit   clocks_set = 1'b0;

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
    if (failures <= REPORT_LIMIT)
      $error("%0t: %s", $realtime, message);
  endfunction

  function automatic longint now_fs();
    realtime now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  function automatic real ns(longint time_fs);
    return real'(time_fs) / 1.0e6;
  endfunction

  // Settings and clocks
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("flits=%d", flit_count));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("idle_from_ns=%d", idle_from_ns))
      $fatal(1, "no +idle_from_ns: the idle window must start where the activity dump starts");

    flit_period_fs = 100 * longint'(period_ns * 1.0e4);
    flit_high_fs = 100 * (flit_period_fs / 200);
    window_start_fs = 1_000_000 * longint'(idle_from_ns);
    window_end_fs = window_start_fs + longint'(idle_cycles) * flit_period_fs;
    flit_offset_fs = (window_start_fs - 100 * (flit_period_fs / 400)) % flit_period_fs;
    fab_offset_fs = (window_start_fs + FAB_PERIOD_FS / 8) % FAB_PERIOD_FS;
    clocks_set = 1'b1;
  end

  initial begin
    wait (clocks_set);
    #(ns(flit_offset_fs));
    forever begin
      clk_flit = 1'b1;
      #(ns(flit_high_fs));
      clk_flit = 1'b0;
      #(ns(flit_period_fs - flit_high_fs));
    end
  end

  initial begin
    wait (clocks_set);
    #(ns(fab_offset_fs));
    forever begin
      clk_fab = 1'b1;
      #(ns(FAB_HIGH_FS));
      clk_fab = 1'b0;
      #(ns(FAB_PERIOD_FS - FAB_HIGH_FS));
    end
  end

  // Expected flits, in order
  flit_t sent_flits [$];
  bit    sent_corrected [$];
  int    corrected_count = 0;
  longint last_beat_in_fs = -1;

  // Output monitor
  logic [2047:0] out_flit;
  int            out_beat = 0;
  int            flits_out = 0;
  longint        last_beat_out_fs = -1;
  bit            monitor_on = 1'b0;

  // Idle window
  int flit_edges = 0;
  int fab_edges = 0;
  int idle_beats_out = 0;

  // Encoding: CRC first, then the two check bytes of each codeword at positions 1 and 0
  function automatic flit_t encode(flit_t flit);
    flit = crc_insert(CRC64, flit);
    for (int c = 0; c < 3; c++) begin
      bit [7:0] d0 = 8'h00;
      bit [7:0] d1 = 8'h00;
      bit [7:0] r1;
      for (int p = 2; p < CODEWORD_LENGTH[c]; p++) begin
        bit [7:0] r = flit[8*byte_of(c, p) +: 8];
        d0 ^= r;
        d1 ^= gf_mul(r, alpha_power[p]);
      end
      r1 = gf_div(d0 ^ d1, alpha_power[0] ^ alpha_power[1]);
      flit[8*byte_of(c, 1) +: 8] = r1;
      flit[8*byte_of(c, 0) +: 8] = d0 ^ r1;
    end
    return flit;
  endfunction

  // One error byte in each chosen codeword
  function automatic flit_t inject_errors(flit_t flit, bit [2:0] codewords);
    for (int c = 0; c < 3; c++) begin
      if (codewords[c]) begin
        int p = random_below(CODEWORD_LENGTH[c]);
        flit[8*byte_of(c, p) +: 8] ^= random_nonzero_byte();
      end
    end
    return flit;
  endfunction

  // AHB-Lite master: one transfer in the address phase and one in the data phase
  typedef struct {
    bit [15:0] addr;
    bit        write;
    bit [31:0] data;
  } transfer_t;

  transfer_t bus_queue [$];

  function automatic void queue_write(bit [15:0] addr, bit [31:0] data);
    bus_queue.push_back('{addr: addr, write: 1'b1, data: data});
  endfunction

  function automatic void queue_read(bit [15:0] addr);
    bus_queue.push_back('{addr: addr, write: 1'b0, data: 32'h0});
  endfunction

  // Runs the queue back to back and empties it. Every transfer must end with OKAY within the wait limit.
  task automatic bus_run(output bit [31:0] read_data [$]);
    int   next = 0;
    int   data_index = -1;
    int   waits = 0;
    logic ready;
    logic response;
    logic [31:0] rdata;

    read_data = {};
    @(posedge clk_fab);
    while (next < bus_queue.size() || data_index >= 0) begin
      #(ns(FAB_DRIVE_FS));
      if (next < bus_queue.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_haddr = bus_queue[next].addr;
        ahb_hwrite = bus_queue[next].write;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = (data_index >= 0 && bus_queue[data_index].write) ? bus_queue[data_index].data : 32'h0;

      // The response seen at the next edge
      @(negedge clk_fab);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge clk_fab);

      if (ready !== 1'b1) begin
        waits++;
        if (data_index < 0 || response !== 1'b0 || waits > BUS_WAIT_LIMIT)
          $fatal(1, "%0t: transfer %s %04h: hreadyout %b hresp %b after %0d wait states", $realtime,
                 data_index < 0 ? "none" : bus_queue[data_index].write ? "write" : "read",
                 data_index < 0 ? 16'h0 : bus_queue[data_index].addr, ready, response, waits);
        continue;
      end
      if (data_index >= 0) begin
        if (response !== 1'b0)
          fail($sformatf("%s %04h ended with hresp %b", bus_queue[data_index].write ? "write" : "read",
                         bus_queue[data_index].addr, response));
        if (!bus_queue[data_index].write)
          read_data.push_back(rdata);
      end
      waits = 0;
      data_index = next < bus_queue.size() ? next : -1;
      if (next < bus_queue.size())
        next++;
    end
    bus_queue = {};
  endtask

  task automatic bus_read(bit [15:0] addr, output bit [31:0] value);
    bit [31:0] read_data [$];
    queue_read(addr);
    bus_run(read_data);
    value = read_data[0];
  endtask

  // Format 0 with full coverage and CRC set 0, as software loads it
  task automatic load_format();
    format_t    format = format_full(1'b0);
    bit [127:0] rows [99];
    bit [31:0]  read_data [$];

    crc_rows(CRC64, rows);
    for (int row = 0; row < 99; row++)
      for (int part = 0; part < 4; part++)
        queue_write(crc_address(0, row, part), rows[row][32*part +: 32]);
    for (int beat = 0; beat < 16; beat++) begin
      for (int macro = 0; macro < 4; macro++) begin
        bit [255:0] word = syndrome_word(format, macro, beat);
        for (int part = 0; part < 8; part++)
          queue_write(syndrome_address(macro, 0, beat, part), word[32*part +: 32]);
      end
    end
    queue_write(ADDR_FMT_CW01, format_cw01(format));
    queue_write(ADDR_FMT_CW2, format_cw2(format));
    queue_write(ADDR_CTRL, 32'h0000_0001);
    bus_run(read_data);
  endtask

  // Enabled, set 0 loaded, no reload running
  task automatic wait_reload();
    bit [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      bus_read(ADDR_STATUS, status);
      if (status[STATUS_ENABLED] && status[STATUS_SET_VALID] && !status[STATUS_RELOADING]) begin
        if (status[STATUS_LOADED_SET] || status[6:5] != 2'd0)
          fail($sformatf("STATUS %h: expected set 0 and format 0", status));
        $display("idle: engine enabled and set 0 loaded at %t, STATUS %h", $realtime, status);
        return;
      end
    end
    $fatal(1, "%0t: the reload did not end within %0d reads of STATUS (last %h)", $realtime, STATUS_POLLS, status);
  endtask

  task automatic send_flits();
    for (int n = 0; n < flit_count; n++) begin
      flit_t    original = encode(random_flit());
      bit [2:0] codewords = (n % 4 == 0) ? 3'b000 : 3'(random_range(1, 7));
      flit_t    received = inject_errors(original, codewords);
      sent_flits.push_back(original);
      sent_corrected.push_back(codewords != 0);
      corrected_count += int'(codewords != 0);
      for (int beat = 0; beat < 16; beat++) begin
        @(posedge clk_flit);
        #(ns(FLIT_DRIVE_FS));
        flit_in_valid = 1'b1;
        flit_in_data = received[128*beat +: 128];
      end
    end
    @(posedge clk_flit);
    #(ns(FLIT_DRIVE_FS));
    flit_in_valid = 1'b0;
    flit_in_data = '0;
    last_beat_in_fs = now_fs();
  endtask

  task automatic check_counters();
    bit [31:0] values [$];
    bit [31:0] expected [5];
    expected = '{flit_count, corrected_count, 0, 0, 0};
    for (int n = 0; n < 5; n++)
      queue_read(ADDR_FLITS + 16'(4*n));
    bus_run(values);
    foreach (expected[n])
      if (values[n] !== expected[n])
        fail($sformatf("counter %04h reads %0d, expected %0d", ADDR_FLITS + 16'(4*n), values[n], expected[n]));
  endtask

  // Output beats, sampled between edges
  always @(negedge clk_flit) begin
    if (monitor_on) begin
      if ($isunknown({flit_out_valid, flit_out_first, flit_out_last, flit_out_corrected, flit_out_uncorrectable,
                      flit_out_crc_error}))
        fail("flit output flags unknown");
      else if (flit_out_valid) begin
        out_flit[128*out_beat +: 128] = flit_out_data;
        if (flit_out_first != (out_beat == 0) || flit_out_last != (out_beat == 15))
          fail($sformatf("beat %0d out with first %b last %b", out_beat, flit_out_first, flit_out_last));
        if (out_beat != 15 && (flit_out_corrected || flit_out_uncorrectable || flit_out_crc_error))
          fail($sformatf("verdict flags on beat %0d", out_beat));
        if (out_beat == 15) begin
          if (flits_out >= sent_flits.size()) begin
            fail("a flit out that was never sent");
          end else begin
            if (out_flit !== sent_flits[flits_out])
              fail($sformatf("flit %0d out with wrong data", flits_out));
            if (flit_out_corrected !== sent_corrected[flits_out] || flit_out_uncorrectable !== 1'b0
                || flit_out_crc_error !== 1'b0)
              fail($sformatf("flit %0d out with corrected %b uncorrectable %b crc_error %b, expected %b 0 0",
                             flits_out, flit_out_corrected, flit_out_uncorrectable, flit_out_crc_error,
                             sent_corrected[flits_out]));
          end
          flits_out++;
          last_beat_out_fs = now_fs();
        end
        out_beat = (out_beat + 1) % 16;
      end else if (flit_out_first || flit_out_last || flit_out_corrected || flit_out_uncorrectable
                   || flit_out_crc_error) begin
        fail("output flag high without flit_out_valid");
      end
    end
  end

  // Idle window: clock edges and any beat out
  always @(posedge clk_flit)
    if (now_fs() >= window_start_fs && now_fs() < window_end_fs)
      flit_edges++;

  always @(posedge clk_fab)
    if (now_fs() >= window_start_fs && now_fs() < window_end_fs)
      fab_edges++;

  always @(negedge clk_flit)
    if (now_fs() >= window_start_fs && now_fs() < window_end_fs && flit_out_valid !== 1'b0)
      idle_beats_out++;

  // Sequence
  initial begin
    int expected_fab_edges;

    random_seed(seed);
    gf_init();
    wait (clocks_set);
    $display("idle: clk_flit %.4f ns, clk_fab %.4f ns, %0d flits, idle window %.4f to %.4f ns (%0d flit cycles)",
             ns(flit_period_fs), ns(FAB_PERIOD_FS), flit_count, ns(window_start_fs), ns(window_end_fs), idle_cycles);
    if (idle_cycles < 2000)
      fail($sformatf("idle window of %0d flit cycles, shorter than 2000", idle_cycles));

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_flit);
        #(ns(FLIT_DRIVE_FS));
        rst_flit_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_fab);
        #(ns(FAB_DRIVE_FS));
        rst_fab_n = 1'b1;
      end
    join
    @(negedge clk_flit);
    monitor_on = 1'b1;

    load_format();
    wait_reload();
    send_flits();
    repeat (DRAIN_CYCLES) @(posedge clk_flit);
    if (flits_out != flit_count)
      fail($sformatf("%0d of %0d flits out", flits_out, flit_count));
    check_counters();
    $display("idle: %0d flits out (%0d corrected), last beat in at %.4f ns, last beat out at %.4f ns",
             flits_out, corrected_count, ns(last_beat_in_fs), ns(last_beat_out_fs));

    if (now_fs() >= window_start_fs)
      $fatal(1, "set-up ran until %.4f ns, past the idle window's start at %.4f ns", ns(now_fs()), ns(window_start_fs));
    if (last_beat_out_fs < 0 || last_beat_out_fs >= window_start_fs)
      fail("the last flit had not left when the idle window started");

    #(ns(window_end_fs - now_fs()));
    expected_fab_edges = int'((window_end_fs - window_start_fs - FAB_PERIOD_FS / 8 + FAB_PERIOD_FS - 1) / FAB_PERIOD_FS);
    $display("idle: %0d clk_flit and %0d clk_fab cycles in the window, %0d beats out, %0d flit cycles after the last beat out",
             flit_edges, fab_edges, idle_beats_out, (window_end_fs - last_beat_out_fs) / flit_period_fs);
    if (flit_edges != idle_cycles)
      fail($sformatf("%0d clk_flit cycles in the window, expected %0d", flit_edges, idle_cycles));
    if (fab_edges != expected_fab_edges)
      fail($sformatf("%0d clk_fab cycles in the window, expected %0d", fab_edges, expected_fab_edges));
    if (idle_beats_out != 0)
      fail($sformatf("flit_out_valid not low in %0d cycles of the idle window", idle_beats_out));

    if (failures == 0) begin
      $display("TEST PASS");
      $finish;
    end
    $display("TEST FAIL");
    $fatal(1, "%0d failures", failures);
  end

endmodule

// Unit testbench of the register block
module fec_registers_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime FAB_HALF   = 1.25;
  localparam realtime FLIT_HALF  = 0.4651;
  localparam realtime FAB_DRIVE  = 0.3;
  localparam realtime FLIT_DRIVE = 0.1;
  localparam int      BOUND      = 64;
  // fabric cycles from the end of a flit reset until a transfer must complete again
  localparam int      READY_WAIT = 12;

  localparam logic [15:0] CTRL          = 16'h0000;
  localparam logic [15:0] RESET_STATUS  = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0100;
  localparam logic [15:0] COUNTER_CLEAR = 16'h0104;
  localparam logic [15:0] COUNTERS      = 16'h0110;
  localparam logic [15:0] SYNDROME      = 16'h4000;
  localparam logic [15:0] CRC           = 16'h6000;

  localparam logic [31:0] CTRL_MASK = 32'h0000_0007;
  localparam logic [31:0] CW01_MASK = 32'h7F7F_7F7F;
  localparam logic [31:0] CW2_MASK  = 32'h0001_7F7F;

  // clocks and resets
  logic clk_fab = 1'b0;
  logic clk_flit = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_flit_n = 1'b0;

  always #(FAB_HALF) clk_fab = !clk_fab;
  always #(FLIT_HALF) clk_flit = !clk_flit;

  // AHB master
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // engine model
  logic busy = 1'b0;
  logic reloading = 1'b0;
  logic set_valid = 1'b0;
  logic loaded_set = 1'b0;
  logic [4:0] events = '0;

  // outputs
  logic                 cfg_enable;
  logic [1:0]           cfg_format;
  logic [3:0]           cfg_crc_set;
  logic [3:0][2:0][6:0] cfg_lo;
  logic [3:0][2:0][6:0] cfg_hi;
  logic                 syn_write;
  logic [1:0]           syn_macro;
  logic [5:0]           syn_addr;
  logic [255:0]         syn_wdata;
  logic                 crc_write;
  logic [7:0]           crc_addr;
  logic [127:0]         crc_wdata;

  fec_registers dut (
    .clk_fab             (clk_fab),
    .rst_fab_n           (rst_fab_n),
    .ahb_hsel            (hsel),
    .ahb_haddr           (haddr),
    .ahb_htrans          (htrans),
    .ahb_hwrite          (hwrite),
    .ahb_hsize           (hsize),
    .ahb_hwdata          (hwdata),
    .ahb_hready          (hreadyout),
    .ahb_hrdata          (hrdata),
    .ahb_hreadyout       (hreadyout),
    .ahb_hresp           (hresp),
    .clk_flit            (clk_flit),
    .rst_flit_n          (rst_flit_n),
    .cfg_enable          (cfg_enable),
    .cfg_format          (cfg_format),
    .cfg_crc_set         (cfg_crc_set),
    .cfg_lo              (cfg_lo),
    .cfg_hi              (cfg_hi),
    .busy                (busy),
    .reloading           (reloading),
    .set_valid           (set_valid),
    .loaded_set          (loaded_set),
    .syn_write           (syn_write),
    .syn_macro           (syn_macro),
    .syn_addr            (syn_addr),
    .syn_wdata           (syn_wdata),
    .crc_write           (crc_write),
    .crc_addr            (crc_addr),
    .crc_wdata           (crc_wdata),
    .count_flit          (events[0]),
    .count_corrected     (events[1]),
    .count_uncorrectable (events[2]),
    .count_crc_error     (events[3]),
    .count_unchecked     (events[4])
  );

  // checking
  int failures = 0;
  int checks = 0;

  // outcomes seen in the reset cases
  int cut_error = 0;
  int cut_okay = 0;
  int abandoned_written = 0;
  int abandoned_dropped = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40)
        $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  // SRAM writes as the macros would take them
  typedef struct packed {
    logic         crc;
    logic [7:0]   address;
    logic [255:0] data;
  } sram_write_t;

  sram_write_t writes[$];

  always @(posedge clk_flit) begin
    if (syn_write) begin
      writes.push_back({1'b0, syn_macro, syn_addr, syn_wdata});
      check(!cfg_enable && !busy, "syndrome write while the copy is enabled or the engine busy");
    end
    if (crc_write) begin
      writes.push_back({1'b1, crc_addr, 128'd0, crc_wdata});
      check(!cfg_enable && !busy, "CRC write while the copy is enabled or the engine busy");
    end
  end

  // counter events and their expected counts
  int          event_mode = 0;
  logic [31:0] expected_count [5];
  bit          clear_met_events = 1'b0;

  always @(posedge clk_flit) begin
    if (!rst_flit_n || dut.u_flit_registers.clear) begin
      if (rst_flit_n && events == 5'h1F)
        clear_met_events = 1'b1;
      for (int i = 0; i < 5; i++)
        expected_count[i] = '0;
    end else begin
      for (int i = 0; i < 5; i++)
        if (events[i])
          expected_count[i] = expected_count[i] + 32'd1;
    end
    #(FLIT_DRIVE);
    case (event_mode)
      1:       events = 5'($urandom);
      2:       events = 5'h1F;
      default: events = '0;
    endcase
  end

  // bus protocol: two-cycle ERROR, and no wait longer than the bound
  logic previous_error_first = 1'b0;
  int   wait_run = 0;

  always @(posedge clk_fab) begin
    #(FAB_DRIVE);
    if (rst_fab_n) begin
      if (previous_error_first)
        check(hresp && hreadyout, "ERROR response without its second cycle");
      if (hresp && hreadyout)
        check(previous_error_first, "ERROR response without its first cycle");
      wait_run = hreadyout ? 0 : wait_run + 1;
      check(wait_run < BOUND, "hreadyout low for the whole bound");
      previous_error_first = hresp && !hreadyout;
    end else begin
      previous_error_first = 1'b0;
      wait_run = 0;
    end
  end

  // four-phase rules: a request rises only while the acknowledge is low, and the flit
  // side loads a response only while the fabric side sees the acknowledge low
  always @(posedge clk_fab) begin
    if (dut.u_ahb_slave.bus_start || dut.u_ahb_slave.auto_start)
      check(!dut.u_flit_registers.acknowledge, "request raised while the acknowledge is high");
  end

  always @(posedge clk_flit) begin
    if (dut.u_flit_registers.take)
      check(!dut.u_ahb_slave.acknowledge, "response loaded while the fabric side sees the acknowledge");
  end

  // configuration model
  logic [31:0]  model_ctrl;
  logic [31:0]  model_cw01 [4];
  logic [31:0]  model_cw2 [4];
  logic [255:0] model_staging;

  task automatic model_defaults();
    model_ctrl = '0;
    for (int n = 0; n < 4; n++) begin
      model_cw01[n] = 32'h5400_5500;
      model_cw2[n] = 32'h0000_5400;
    end
  endtask

  function automatic logic [15:0] cw01_offset(int n);
    return 16'h0010 + 16'(8 * n);
  endfunction

  function automatic logic [15:0] cw2_offset(int n);
    return 16'h0014 + 16'(8 * n);
  endfunction

  function automatic logic [15:0] syndrome_offset(int macro, int word, int part);
    return SYNDROME | 16'(macro << 11) | 16'(word << 5) | 16'(part << 2);
  endfunction

  function automatic logic [15:0] crc_offset(int row, int part);
    return CRC | 16'(row << 4) | 16'(part << 2);
  endfunction

  task automatic check_copy(string where);
    check(cfg_enable == model_ctrl[0], {where, ": cfg_enable"});
    check(cfg_format == model_ctrl[2:1], {where, ": cfg_format"});
    for (int n = 0; n < 4; n++) begin
      check(cfg_lo[n][0] == model_cw01[n][6:0], $sformatf("%s: cfg_lo[%0d][0]", where, n));
      check(cfg_hi[n][0] == model_cw01[n][14:8], $sformatf("%s: cfg_hi[%0d][0]", where, n));
      check(cfg_lo[n][1] == model_cw01[n][22:16], $sformatf("%s: cfg_lo[%0d][1]", where, n));
      check(cfg_hi[n][1] == model_cw01[n][30:24], $sformatf("%s: cfg_hi[%0d][1]", where, n));
      check(cfg_lo[n][2] == model_cw2[n][6:0], $sformatf("%s: cfg_lo[%0d][2]", where, n));
      check(cfg_hi[n][2] == model_cw2[n][14:8], $sformatf("%s: cfg_hi[%0d][2]", where, n));
      check(cfg_crc_set[n] == model_cw2[n][16], $sformatf("%s: cfg_crc_set[%0d]", where, n));
    end
  endtask

  // bus transfers; each starts just after a clk_fab edge or, for the first cycle
  // after a flit reset, anywhere inside a cycle
  task automatic idle(int count);
    repeat (count) @(posedge clk_fab);
    #(FAB_DRIVE);
  endtask

  task automatic transfer(input bit write_it, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] value, output bit error, output int cycles,
                          input logic [2:0] size = 3'b010);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write_it;
    hsize = size;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cycles = 1;
    error = 1'b0;
    while (!hreadyout) begin
      error = error | hresp;
      @(posedge clk_fab);
      #(FAB_DRIVE);
      cycles++;
    end
    error = error | hresp;
    value = hrdata;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    check(cycles <= BOUND, $sformatf("transfer to %h took %0d cycles", address, cycles));
  endtask

  task automatic plain_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          error;
    int          cycles;
    transfer(1'b1, address, data, value, error, cycles);
    check(!error && cycles == 1, $sformatf("zero-wait write to %h: error %0d, %0d cycles", address, error, cycles));
  endtask

  task automatic plain_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    bit          error;
    int          cycles;
    transfer(1'b0, address, $urandom, value, error, cycles);
    check(!error && cycles == 1, $sformatf("zero-wait read of %h: error %0d, %0d cycles", address, error, cycles));
    check(value == expected, $sformatf("read of %h: %h, expected %h", address, value, expected));
  endtask

  task automatic handshake_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    bit          error;
    int          cycles;
    transfer(1'b0, address, $urandom, value, error, cycles);
    check(!error && cycles > 1, $sformatf("read of %h through the handshake: error %0d, %0d cycles", address, error, cycles));
    check((value & mask) == (expected & mask), $sformatf("read of %h: %h, expected %h", address, value, expected));
  endtask

  task automatic handshake_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          error;
    int          cycles;
    transfer(1'b1, address, data, value, error, cycles);
    check(!error && cycles > 1, $sformatf("write to %h through the handshake: error %0d, %0d cycles", address, error, cycles));
  endtask

  task automatic config_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit          error;
    int          cycles;
    logic [1:0]  format_index;
    transfer(1'b1, address, data, value, error, cycles);
    check(!error && cycles > 1, $sformatf("configuration write to %h: error %0d, %0d cycles", address, error, cycles));
    format_index = 2'(address[5:3] - 3'd2);
    if (address == CTRL)
      model_ctrl = data & CTRL_MASK;
    else if (address[2])
      model_cw2[format_index] = data & CW2_MASK;
    else
      model_cw01[format_index] = data & CW01_MASK;
    check_copy($sformatf("after the write to %h", address));
  endtask

  task automatic check_registers(string where);
    plain_read(CTRL, model_ctrl);
    for (int n = 0; n < 4; n++) begin
      plain_read(cw01_offset(n), model_cw01[n]);
      plain_read(cw2_offset(n), model_cw2[n]);
    end
  endtask

  task automatic stage(logic [15:0] address, logic [31:0] data);
    int part;
    plain_write(address, data);
    part = address[15:12] == 4'h6 ? int'(address[3:2]) : int'(address[4:2]);
    model_staging[32*part +: 32] = data;
  endtask

  // parts 0 to 6 of a syndrome word, or 0 to 2 of a CRC row, in random order
  task automatic stage_word(bit crc, int macro, int word, logic [255:0] data);
    int order [7];
    int parts;
    int pick;
    int swap;
    parts = crc ? 3 : 7;
    for (int i = 0; i < parts; i++)
      order[i] = i;
    for (int i = parts - 1; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < parts; i++) begin
      if (crc)
        stage(crc_offset(word, order[i]), data[32*order[i] +: 32]);
      else
        stage(syndrome_offset(macro, word, order[i]), data[32*order[i] +: 32]);
    end
  endtask

  function automatic sram_write_t expected_write(bit crc, int macro, int word);
    if (crc)
      return {1'b1, 8'(word), 128'd0, model_staging[127:0]};
    return {1'b0, 2'(macro), 6'(word), model_staging};
  endfunction

  // last part; the part is staged whatever the outcome of a well-formed transfer
  task automatic last_part(bit crc, int macro, int word, logic [31:0] data, bit error_expected);
    logic [31:0] value;
    bit          error;
    int          cycles;
    writes.delete();
    if (crc) begin
      transfer(1'b1, crc_offset(word, 3), data, value, error, cycles);
      model_staging[127:96] = data;
    end else begin
      transfer(1'b1, syndrome_offset(macro, word, 7), data, value, error, cycles);
      model_staging[255:224] = data;
    end
    check(error == error_expected, $sformatf("last part of %s word %0d: error %0d", crc ? "CRC" : "syndrome", word, error));
    if (error_expected) begin
      check(writes.size() == 0, "refused SRAM word was written");
    end else begin
      check(writes.size() == 1, $sformatf("SRAM word written %0d times", writes.size()));
      if (writes.size() == 1)
        check(writes[0] == expected_write(crc, macro, word), "SRAM write with wrong address or data");
    end
  endtask

  task automatic random_word(output logic [255:0] data);
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
  endtask

  task automatic flit_reset(int delay, int length);
    repeat (delay) @(posedge clk_flit);
    #(FLIT_DRIVE);
    rst_flit_n = 1'b0;
    repeat (length) @(posedge clk_flit);
    #(FLIT_DRIVE);
    rst_flit_n = 1'b1;
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    bit          error;
    int          cycles;
    for (int i = 0; i < 5; i++) begin
      transfer(1'b0, COUNTERS + 16'(4 * i), '0, value, error, cycles);
      check(!error && value == expected_count[i],
            $sformatf("%s: counter %0d reads %0d, expected %0d", where, i, value, expected_count[i]));
    end
  endtask

  function automatic logic [31:0] status_value();
    return {25'd0, model_ctrl[2:1], model_ctrl[0], loaded_set, set_valid, reloading, busy};
  endfunction

  // A flit reset of the given length, starting the given number of flit cycles after
  // a transfer's address phase (or with the bus idle), must end that transfer within
  // the bound, be seen by the fabric side, and leave the copy refreshed.
  task automatic flit_reset_case(int scenario, int length, int delay);
    logic [31:0]  value;
    bit           error;
    int           cycles;
    logic [255:0] data;
    logic [31:0]  new_value;
    logic [31:0]  expected_status;
    int           word;
    string        name;

    name = $sformatf("flit reset of %0d at %0d, scenario %0d", length, delay, scenario);
    plain_write(RESET_STATUS, 32'h1);
    plain_read(RESET_STATUS, 32'h0);
    word = $urandom_range(63, 0);
    if (scenario == 1) begin
      if (model_ctrl[0])
        config_write(CTRL, model_ctrl & ~32'h1);
      random_word(data);
      stage_word(1'b0, 2, word, data);
    end else if (!model_ctrl[0]) begin
      config_write(CTRL, 32'h1 | 32'($urandom_range(3, 0) << 1));
    end
    writes.delete();

    fork
      begin
        case (scenario)
          0: begin
            idle(4);
            error = 1'b0;
            cycles = 0;
          end
          1: begin
            transfer(1'b1, syndrome_offset(2, word, 7), data[255:224], value, error, cycles);
            model_staging[255:224] = data[255:224];
          end
          2: begin
            new_value = $urandom & CW01_MASK;
            transfer(1'b1, cw01_offset(1), new_value, value, error, cycles);
            model_cw01[1] = new_value;
          end
          default: begin
            transfer(1'b0, STATUS, '0, value, error, cycles);
            expected_status = status_value();
            if (!error)
              check(value[3:0] == expected_status[3:0], {name, ": STATUS engine bits"});
          end
        endcase
      end
      flit_reset(delay, length);
    join
    idle(1);

    check(cycles <= BOUND, {name, ": transfer too long"});
    if (scenario != 0 && error)
      cut_error++;
    else if (scenario != 0)
      cut_okay++;
    if (scenario == 1) begin
      check(writes.size() <= 1, $sformatf("%s: word written %0d times", name, writes.size()));
      if (!error)
        check(writes.size() == 1, {name, ": OKAY without a write"});
      if (writes.size() == 1)
        check(writes[0] == expected_write(1'b0, 2, word), {name, ": wrong address or data"});
    end else begin
      check(writes.size() == 0, {name, ": unexpected SRAM write"});
    end

    // the next transfer completes and finds the copy refreshed
    idle(READY_WAIT);
    handshake_read(STATUS, status_value());
    check_copy(name);
    plain_read(RESET_STATUS, 32'h1);
    if (scenario == 2)
      plain_read(cw01_offset(1), model_cw01[1]);
  endtask

  // A transfer whose address phase is in the first fabric cycle after rst_flit_n rises
  task automatic flit_first_cycle_case(int length, bit handshake);
    logic [31:0] value;
    bit          error;
    int          cycles;
    string       name;

    name = $sformatf("first cycle after a flit reset of %0d, handshake %0d", length, handshake);
    plain_write(RESET_STATUS, 32'h1);
    fork
      flit_reset(1, length);
      begin
        @(posedge rst_flit_n);
        if (handshake) begin
          transfer(1'b0, STATUS, '0, value, error, cycles);
          check(cycles <= BOUND, {name, ": transfer too long"});
        end else begin
          transfer(1'b1, syndrome_offset(0, 0, 1), 32'hA5A5_0001, value, error, cycles);
          model_staging[63:32] = 32'hA5A5_0001;
          check(!error && cycles == 1, {name, ": fabric write not zero-wait OKAY"});
        end
      end
    join
    idle(READY_WAIT);
    handshake_read(STATUS, status_value());
    check_copy(name);
    plain_read(RESET_STATUS, 32'h1);
  endtask

  // A fabric reset in the given cycle of a pending SRAM write, then a transfer in the
  // first cycle after the reset. The word is written at most once, with its own data.
  task automatic fabric_reset_case(int delay, int length, int first);
    logic [255:0] data;
    logic [31:0]  value;
    bit           error;
    int           cycles;
    bit           ended;
    bit           ended_okay;
    int           word;
    sram_write_t  own;
    sram_write_t  second;
    int           index;
    string        name;
    logic [31:0]  new_value;

    name = $sformatf("fabric reset of %0d at %0d, first %0d", length, delay, first);
    if (model_ctrl[0])
      config_write(CTRL, 32'h0);
    word = $urandom_range(63, 0);
    random_word(data);
    stage_word(1'b0, 1, word, data);
    model_staging[255:224] = data[255:224];
    own = expected_write(1'b0, 1, word);
    writes.delete();

    // last part, abandoned by the reset
    hsel = 1'b1;
    haddr = syndrome_offset(1, word, 7);
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data[255:224];
    ended = 1'b0;
    ended_okay = 1'b0;
    for (int c = 0; c < delay; c++) begin
      if (!ended && hreadyout) begin
        ended = 1'b1;
        ended_okay = !hresp;
      end
      @(posedge clk_fab);
      #(FAB_DRIVE);
    end
    rst_fab_n = 1'b0;
    repeat (length) @(posedge clk_fab);
    #(FAB_DRIVE);
    rst_fab_n = 1'b1;
    model_defaults();

    // first cycle after the reset
    case (first)
      0: begin
        plain_read(CTRL, 32'h0);
        plain_read(cw01_offset(3), 32'h5400_5500);
      end
      1: begin
        new_value = $urandom & CW2_MASK;
        config_write(cw2_offset(2), new_value);
        plain_read(cw2_offset(2), new_value);
      end
      2: begin
        handshake_read(STATUS, status_value());
        handshake_read(COUNTERS + 16'h4, expected_count[1]);
      end
      default: begin
        data[255:224] = $urandom;
        transfer(1'b1, syndrome_offset(1, word, 7), data[255:224], value, error, cycles);
        check(!error, {name, ": last part after the reset refused"});
        model_staging[255:224] = data[255:224];
      end
    endcase
    second = expected_write(1'b0, 1, word);
    idle(10);

    // the abandoned word at most once and first, then only the new one
    index = 0;
    if (writes.size() > 0 && writes[0] == own)
      index = 1;
    if (index == 1)
      abandoned_written++;
    else
      abandoned_dropped++;
    if (ended_okay)
      check(index == 1, {name, ": OKAY transfer without its write"});
    if (first == 3) begin
      check(writes.size() == index + 1, $sformatf("%s: %0d writes", name, writes.size()));
      if (writes.size() == index + 1)
        check(writes[index] == second, {name, ": word after the reset wrong"});
    end else begin
      check(writes.size() == index, $sformatf("%s: %0d writes", name, writes.size()));
    end

    check_copy(name);
    plain_read(RESET_STATUS, 32'h0);
    check_registers(name);
  endtask

  // pipelined zero-wait transfers and an ERROR between them
  task automatic pipelined_sequence();
    logic [31:0] data;
    data = $urandom;
    hsel = 1'b1;
    htrans = 2'b10;
    hsize = 3'b010;
    hwrite = 1'b1;
    haddr = syndrome_offset(3, 9, 0);
    @(posedge clk_fab);
    #(FAB_DRIVE);
    hwdata = data;
    model_staging[31:0] = data;
    hwrite = 1'b0;
    haddr = cw01_offset(0);
    check(hreadyout && !hresp, "pipelined staging write not zero-wait");
    @(posedge clk_fab);
    #(FAB_DRIVE);
    check(hreadyout && !hresp && hrdata == model_cw01[0], "pipelined read of FMT0_CW01");
    hwrite = 1'b1;
    haddr = RESET_STATUS;
    hsize = 3'b000;
    hwdata = 32'h1;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    check(hresp && !hreadyout, "byte write not answered with ERROR");
    hwdata = 32'h1;
    hwrite = 1'b0;
    haddr = CTRL;
    hsize = 3'b010;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    check(hresp && hreadyout, "second ERROR cycle");
    @(posedge clk_fab);
    #(FAB_DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    check(hreadyout && !hresp && hrdata == model_ctrl, "read taken in the second ERROR cycle");

    // BUSY and IDLE transfers
    hsel = 1'b1;
    htrans = 2'b01;
    hwrite = 1'b1;
    haddr = RESET_STATUS;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    hwdata = 32'h1;
    htrans = 2'b00;
    check(hreadyout && !hresp, "BUSY transfer not zero-wait OKAY");
    @(posedge clk_fab);
    #(FAB_DRIVE);
    hsel = 1'b0;
    check(hreadyout && !hresp, "IDLE transfer not zero-wait OKAY");
    @(posedge clk_fab);
    #(FAB_DRIVE);
  endtask

  logic [31:0] value;
  bit          error;
  int          cycles;
  logic [255:0] data;

  initial begin
    model_defaults();
    for (int i = 0; i < 5; i++)
      expected_count[i] = '0;
    model_staging = '0;

    // power-up: both resets, fabric released first
    repeat (6) @(posedge clk_fab);
    #(FAB_DRIVE);
    rst_fab_n = 1'b1;
    @(posedge clk_flit);
    #(FLIT_DRIVE);
    rst_flit_n = 1'b1;
    idle(30);

    // defaults
    check_registers("after power-up");
    plain_read(RESET_STATUS, 32'h1);
    check_copy("after power-up");
    handshake_read(STATUS, 32'h0);
    check_counters("after power-up");

    // RESET_STATUS is write-one-to-clear
    plain_write(RESET_STATUS, 32'hFFFF_FFFE);
    plain_read(RESET_STATUS, 32'h1);
    plain_write(RESET_STATUS, 32'h1);
    plain_read(RESET_STATUS, 32'h0);

    // configuration writes reach the copy
    for (int n = 0; n < 4; n++) begin
      config_write(cw01_offset(n), $urandom);
      config_write(cw2_offset(n), $urandom);
    end
    config_write(CTRL, 32'hFFFF_FFFB);
    config_write(CTRL, 32'h0000_0004);
    check_registers("after configuration writes");

    // read-only, write-only and unmapped locations
    plain_write(16'h0008, 32'hFFFF_FFFF);
    plain_write(16'h0030, 32'hFFFF_FFFF);
    plain_write(STATUS, 32'hFFFF_FFFF);
    plain_write(COUNTERS, 32'hFFFF_FFFF);
    plain_write(16'h3000, 32'hFFFF_FFFF);
    plain_write(16'h8000, 32'hFFFF_FFFF);
    plain_read(16'h0008, 32'h0);
    plain_read(16'h0030, 32'h0);
    plain_read(COUNTER_CLEAR, 32'h0);
    plain_read(16'h0108, 32'h0);
    plain_read(16'h0124, 32'h0);
    plain_read(syndrome_offset(0, 0, 7), 32'h0);
    plain_read(crc_offset(5, 3), 32'h0);
    plain_read(16'hFFFC, 32'h0);
    check_registers("after ignored writes");
    check_copy("after ignored writes");

    // STATUS follows the engine and the copy
    busy = 1'b1;
    reloading = 1'b0;
    set_valid = 1'b1;
    loaded_set = 1'b0;
    handshake_read(STATUS, status_value());
    busy = 1'b0;
    reloading = 1'b1;
    set_valid = 1'b0;
    loaded_set = 1'b1;
    config_write(CTRL, 32'h0000_0005);
    handshake_read(STATUS, status_value());
    reloading = 1'b0;
    set_valid = 1'b1;
    config_write(CTRL, 32'h0000_0006);

    pipelined_sequence();
    plain_read(RESET_STATUS, 32'h0);

    // staged SRAM writes
    for (int i = 0; i < 6; i++) begin
      random_word(data);
      stage_word(1'b0, i % 4, 7 * i + 3, data);
      last_part(1'b0, i % 4, 7 * i + 3, data[255:224], 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      random_word(data);
      stage_word(1'b1, 0, 37 * i + 11, data);
      last_part(1'b1, 0, 37 * i + 11, data[127:96], 1'b0);
    end
    // a part not written since the last word keeps its value
    stage(syndrome_offset(2, 17, 3), 32'h1234_5678);
    last_part(1'b0, 2, 17, 32'h9ABC_DEF0, 1'b0);
    last_part(1'b1, 0, 255, 32'h0F0F_0F0F, 1'b0);

    // refused SRAM writes
    config_write(CTRL, 32'h1);
    stage(syndrome_offset(0, 5, 0), 32'hDEAD_0000);
    last_part(1'b0, 0, 5, 32'hDEAD_0007, 1'b1);
    last_part(1'b1, 0, 5, 32'hDEAD_0003, 1'b1);
    config_write(CTRL, 32'h0);
    busy = 1'b1;
    last_part(1'b0, 0, 5, 32'hBEEF_0007, 1'b1);
    last_part(1'b1, 0, 5, 32'hBEEF_0003, 1'b1);
    busy = 1'b0;
    last_part(1'b0, 0, 5, 32'hCAFE_0007, 1'b0);

    // malformed transfers have no effect
    writes.delete();
    transfer(1'b1, CTRL, 32'h1, value, error, cycles, 3'b000);
    check(error, "byte write to CTRL accepted");
    transfer(1'b1, cw01_offset(2), 32'h0, value, error, cycles, 3'b001);
    check(error, "halfword write to FMT2_CW01 accepted");
    transfer(1'b1, CTRL, 32'h1, value, error, cycles, 3'b011);
    check(error, "doubleword write to CTRL accepted");
    transfer(1'b0, STATUS, 32'h0, value, error, cycles, 3'b000);
    check(error && cycles == 2, "byte read of STATUS accepted");
    transfer(1'b1, 16'h0002, 32'h1, value, error, cycles);
    check(error && cycles == 2, "misaligned write to CTRL accepted");
    transfer(1'b1, syndrome_offset(0, 5, 7) | 16'h1, 32'h0, value, error, cycles);
    check(error, "misaligned last part accepted");
    transfer(1'b1, syndrome_offset(0, 5, 2) | 16'h2, 32'h0, value, error, cycles);
    check(error, "misaligned part accepted");
    check(writes.size() == 0, "malformed transfer wrote an SRAM");
    check_registers("after malformed transfers");
    check_copy("after malformed transfers");
    last_part(1'b0, 0, 5, 32'hCAFE_1007, 1'b0);

    // counters, and a clear against increments in the same cycle
    event_mode = 1;
    repeat (300) @(posedge clk_flit);
    event_mode = 0;
    idle(4);
    check_counters("after random events");
    for (int i = 0; i < 3; i++) begin
      event_mode = 2;
      idle(2);
      handshake_write(COUNTER_CLEAR, $urandom);
      repeat (i) @(posedge clk_flit);
      event_mode = 0;
      idle(3);
      check_counters("after a clear against increments");
      check(clear_met_events, "the clear did not meet increments");
      clear_met_events = 1'b0;
    end
    event_mode = 1;
    repeat (50) @(posedge clk_flit);
    event_mode = 0;
    idle(3);
    handshake_write(COUNTER_CLEAR, 32'h0);
    check_counters("after a clear");
    for (int i = 0; i < 5; i++)
      check(expected_count[i] == 0, "counter model not cleared");

    // flit resets of 1, 2 and 20 cycles at several phases
    for (int scenario = 0; scenario < 4; scenario++) begin
      for (int length_index = 0; length_index < 3; length_index++) begin
        for (int delay = 0; delay < (scenario == 0 ? 6 : 26); delay++) begin
          flit_reset_case(scenario, length_index == 0 ? 1 : length_index == 1 ? 2 : 20, delay);
        end
      end
    end
    for (int length_index = 0; length_index < 3; length_index++) begin
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        flit_first_cycle_case(length_index == 0 ? 1 : length_index == 1 ? 2 : 20, 1'b0);
        flit_first_cycle_case(length_index == 0 ? 1 : length_index == 1 ? 2 : 20, 1'b1);
      end
    end

    // fabric resets at each cycle of a pending SRAM write
    for (int length = 1; length <= 2; length++) begin
      for (int delay = 0; delay < 16; delay++) begin
        for (int first = 0; first < 4; first++) begin
          fabric_reset_case(delay, length, first);
        end
      end
    end

    // the critical cycle, just after the request rose, at many clock phases
    for (int phase = 0; phase < 40; phase++) begin
      repeat (phase % 3) @(posedge clk_flit);
      idle(1);
      fabric_reset_case(1, 1, 2 + phase % 2);
    end

    // still working at the end
    config_write(CTRL, 32'h3);
    handshake_read(STATUS, status_value());
    check_registers("at the end");

    $display("flit resets: %0d cut transfers ended with ERROR, %0d with OKAY", cut_error, cut_okay);
    $display("fabric resets: %0d abandoned words written once, %0d not written", abandoned_written, abandoned_dropped);
    if (failures == 0 && checks > 0) begin
      $display("TEST PASS (%0d checks)", checks);
      $finish;
    end else begin
      $display("TEST FAIL (%0d of %0d checks failed)", failures, checks);
      $fatal(1, "fec_registers_tb failed");
    end
  end

  initial begin
    #(400us);
    $display("TEST FAIL (time-out)");
    $fatal(1, "fec_registers_tb timed out");
  end

endmodule

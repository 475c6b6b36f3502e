// Unit testbench of fec_crc_unit, self-checking against a cycle model
`timescale 1ns / 1ps

// A flit of 16 beats, with what the testbench expects of it
class crc_flit;
  logic [127:0] beat [16];
  int           set;
  int           kind;
  int           first_cycle;
  bit           done;
  bit           unchecked;
  bit           error;

  function logic [7:0] get(int i);
    return beat[i / 16][8 * (i % 16) +: 8];
  endfunction

  function void put(int i, logic [7:0] value);
    beat[i / 16][8 * (i % 16) +: 8] = value;
  endfunction

  function void fill_random();
    for (int k = 0; k < 16; k++)
      beat[k] = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function void clear();
    for (int k = 0; k < 16; k++)
      beat[k] = '0;
  endfunction
endclass

// A CRC set: A, B_lo, B_hi (row r, bit j multiplies state or data bit j), mask, start value and residue
class crc_set;
  // flit kinds
  static const int PASS = 0;
  static const int FLIP = 1;
  static const int MASKED_NOISE = 2;
  static const int RANDOM = 3;
  static const int NEAR = 4;

  logic [63:0]  a [64];
  logic [63:0]  b_lo [64];
  logic [63:0]  b_hi [64];
  logic [255:0] mask;
  logic [63:0]  start;
  logic [63:0]  residue;
  logic [63:0]  xorout;
  bit           serial;
  int           lo;
  int           hi;

  // solver over the free bits, the last 16 covered bytes
  logic [63:0]  basis_vector [64];
  logic [127:0] basis_combo [64];
  bit           basis_has [64];

  // Bit-serial CRC-64 (ECMA-182 polynomial), most significant bit of each byte first
  static function logic [63:0] crc_byte(logic [63:0] crc, logic [7:0] data);
    logic feedback;
    for (int k = 7; k >= 0; k--) begin
      feedback = crc[63] ^ data[k];
      crc = {crc[62:0], 1'b0} ^ (feedback ? 64'h42F0_E1EB_A9EA_3693 : 64'd0);
    end
    return crc;
  endfunction

  static function logic [63:0] crc_beat(logic [63:0] crc, logic [127:0] data);
    for (int lane = 0; lane < 16; lane++)
      crc = crc_byte(crc, data[8*lane +: 8]);
    return crc;
  endfunction

  static function logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function void set_coverage(int first, int last);
    lo = first;
    hi = last;
    mask = '0;
    for (int i = first; i <= last; i++)
      mask[i] = 1'b1;
  endfunction

  // Matrix model: s(k+1) = A s(k) xor B_lo d_lo xor B_hi d_hi on the masked beat
  function logic [63:0] state(crc_flit flit, bit use_start);
    logic [63:0]  current;
    logic [63:0]  next;
    logic [127:0] data;
    current = use_start ? start : 64'd0;
    for (int k = 0; k < 16; k++) begin
      for (int lane = 0; lane < 16; lane++)
        data[8*lane +: 8] = mask[16*k + lane] ? flit.beat[k][8*lane +: 8] : 8'h00;
      for (int row = 0; row < 64; row++)
        next[row] = ^(a[row] & current) ^ ^(b_lo[row] & data[63:0]) ^ ^(b_hi[row] & data[127:64]);
      current = next;
    end
    return current;
  endfunction

  // The same flit through the bit-serial CRC, masked bytes as zero
  function logic [63:0] serial_state(crc_flit flit);
    logic [63:0] crc;
    crc = start;
    for (int i = 0; i < 256; i++)
      crc = crc_byte(crc, mask[i] ? flit.get(i) : 8'h00);
    return crc;
  endfunction

  function int build_basis();
    crc_flit      probe;
    logic [63:0]  vector;
    logic [127:0] combo;
    int rank;
    probe = new();
    rank = 0;
    for (int b = 0; b < 64; b++)
      basis_has[b] = 1'b0;
    for (int free = 0; free < 128; free++) begin
      probe.clear();
      probe.put(hi - 15 + free / 8, 8'(1 << (free % 8)));
      vector = state(probe, 1'b0);
      combo = 128'd1 << free;
      for (int b = 63; b >= 0; b--) begin
        if (vector[b]) begin
          if (!basis_has[b]) begin
            basis_has[b] = 1'b1;
            basis_vector[b] = vector;
            basis_combo[b] = combo;
            rank++;
            break;
          end
          vector ^= basis_vector[b];
          combo ^= basis_combo[b];
        end
      end
    end
    return rank;
  endfunction

  function void make_random(int first, int last);
    set_coverage(first, last);
    serial = 1'b0;
    xorout = '0;
    do begin
      for (int row = 0; row < 64; row++) begin
        a[row] = random64();
        b_lo[row] = random64();
        b_hi[row] = random64();
      end
      start = random64();
      residue = random64();
    end while (build_basis() != 64);
  endfunction

  // Column j of A is one beat of zeros from state bit j alone, column i of B one beat holding data bit i
  // alone from state zero.
  function bit make_serial(int first, int last);
    crc_flit     sample;
    logic [63:0] column;
    set_coverage(first, last);
    serial = 1'b1;
    xorout = random64();
    start = random64();
    for (int j = 0; j < 64; j++) begin
      column = crc_beat(64'd1 << j, 128'd0);
      for (int row = 0; row < 64; row++)
        a[row][j] = column[row];
      column = crc_beat(64'd0, 128'd1 << j);
      for (int row = 0; row < 64; row++)
        b_lo[row][j] = column[row];
      column = crc_beat(64'd0, 128'd1 << (64 + j));
      for (int row = 0; row < 64; row++)
        b_hi[row][j] = column[row];
    end
    sample = new();
    sample.fill_random();
    crc_field(sample);
    residue = serial_state(sample);
    return build_basis() == 64;
  endfunction

  // The last eight covered bytes carry the CRC of the bytes before them, xor a constant
  function void crc_field(crc_flit flit);
    logic [63:0] crc;
    crc = start;
    for (int i = 0; i <= hi - 8; i++)
      crc = crc_byte(crc, mask[i] ? flit.get(i) : 8'h00);
    crc ^= xorout;
    for (int m = 0; m < 8; m++)
      flit.put(hi - 7 + m, crc[63 - 8*m -: 8]);
  endfunction

  // Fills the free bytes so that the flit ends in the residue xor offset
  function void solve_field(crc_flit flit, logic [63:0] offset);
    logic [63:0]  target;
    logic [127:0] solution;
    for (int free = 0; free < 16; free++)
      flit.put(hi - 15 + free, 8'h00);
    target = residue ^ offset ^ state(flit, 1'b1);
    solution = '0;
    for (int b = 63; b >= 0; b--) begin
      if (target[b]) begin
        target ^= basis_vector[b];
        solution ^= basis_combo[b];
      end
    end
    for (int free = 0; free < 16; free++)
      flit.put(hi - 15 + free, solution[8*free +: 8]);
  endfunction

  // SRAM row t of a set
  function logic [127:0] row(int t);
    if (t < 32)
      return {a[2*t+1], a[2*t]};
    if (t < 64)
      return {b_lo[2*(t-32)+1], b_lo[2*(t-32)]};
    if (t < 96)
      return {b_hi[2*(t-64)+1], b_hi[2*(t-64)]};
    if (t == 96)
      return mask[127:0];
    if (t == 97)
      return mask[255:128];
    if (t == 98)
      return {residue, start};
    return {random64(), random64()};
  endfunction

  // Fills a flit of the given kind; returns 0 when the testbench's own cross-checks fail
  function bit make_flit(crc_flit flit, int kind, int near_bit);
    int position;
    bit ok;
    ok = 1'b1;
    flit.fill_random();
    if (kind == NEAR) begin
      solve_field(flit, 64'd1 << near_bit);
      ok &= state(flit, 1'b1) == (residue ^ (64'd1 << near_bit));
    end else if (kind != RANDOM) begin
      if (serial)
        crc_field(flit);
      else
        solve_field(flit, 64'd0);
      ok &= state(flit, 1'b1) == residue;
    end
    if (kind == FLIP) begin
      position = lo + $urandom_range(hi - lo);
      flit.put(position, flit.get(position) ^ 8'(1 << $urandom_range(7)));
      ok &= state(flit, 1'b1) != residue;
    end
    if (kind == MASKED_NOISE) begin
      for (int i = 0; i < 256; i++)
        if (!mask[i])
          flit.put(i, 8'($urandom));
      ok &= state(flit, 1'b1) == residue;
    end
    if (serial)
      ok &= state(flit, 1'b1) == serial_state(flit);
    return ok;
  endfunction
endclass

module fec_crc_unit_tb #(
  parameter int MATRIX_SETS = 1
);

  localparam int MAX_CYCLES = 12000;
  localparam int MAX_FLITS = 700;
  localparam int RELOAD_CYCLES = 101;
  localparam int RELOAD_LIMIT = 104;
  localparam int WINDOW = 18;

  // Clock and device
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n;
  logic         scan_en;
  logic         enable_rise;
  logic         enable_set;
  logic         flit_begin;
  logic         flit_set;
  logic         beat_valid;
  logic [3:0]   beat_index;
  logic         beat_set;
  logic [127:0] beat_data;
  logic         verdict_valid;
  logic         verdict_error;
  logic         verdict_unchecked;
  logic         reloading;
  logic         set_valid;
  logic         loaded_set;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;

  fec_crc_unit #(
    .MATRIX_SETS(MATRIX_SETS)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable_rise      (enable_rise),
    .enable_set       (enable_set),
    .flit_begin       (flit_begin),
    .flit_set         (flit_set),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_set         (beat_set),
    .beat_data        (beat_data),
    .verdict_valid    (verdict_valid),
    .verdict_error    (verdict_error),
    .verdict_unchecked(verdict_unchecked),
    .reloading        (reloading),
    .set_valid        (set_valid),
    .loaded_set       (loaded_set),
    .sram_write       (sram_write),
    .sram_addr        (sram_addr),
    .sram_wdata       (sram_wdata)
  );

  // Stimulus, one entry a cycle
  bit         ev_reset     [MAX_CYCLES];
  bit         ev_scan      [MAX_CYCLES];
  bit         ev_rise      [MAX_CYCLES];
  bit         ev_rise_set  [MAX_CYCLES];
  bit         ev_begin     [MAX_CYCLES];
  bit         ev_begin_set [MAX_CYCLES];
  bit         ev_beat      [MAX_CYCLES];
  bit [3:0]   ev_index     [MAX_CYCLES];
  bit         ev_set       [MAX_CYCLES];
  bit [127:0] ev_data      [MAX_CYCLES];
  bit         ev_write     [MAX_CYCLES];
  bit [7:0]   ev_waddr     [MAX_CYCLES];
  bit [127:0] ev_wdata     [MAX_CYCLES];
  int         ev_verdict   [MAX_CYCLES];

  // CRC sets in the SRAMs and their copies in the banks. A set object is never changed once written.
  crc_set sram_set [2];
  crc_set bank_set [2];

  // flits
  crc_flit flits [MAX_FLITS];
  int      flit_count = 0;

  int errors = 0;
  int cycle = 0;
  bit checking = 1'b0;
  int near_bit = 0;

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Reload model
  bit m_reloading = 1'b0;
  bit m_reload_set = 1'b0;
  int m_count = 0;
  bit m_valid [2] = '{1'b0, 1'b0};
  bit m_loaded = 1'b0;
  bit usable_history [MAX_CYCLES][2];
  int m_start_cycle = 0;
  int reload_starts = 0;
  int reload_longest = 0;
  int dut_reload_rise = -1;

  // Reload state of the device, one entry a cycle
  logic       reloading_history [MAX_CYCLES];
  logic       set_valid_history [MAX_CYCLES];
  logic [1:0] bank_valid_history [MAX_CYCLES];
  logic       loaded_history [MAX_CYCLES];

  function automatic bit model_usable(bit set);
    if (MATRIX_SETS == 1)
      return m_valid[0] && m_loaded == set;
    return m_valid[set];
  endfunction

  // Phase statistics
  int phase_flits [2];
  int phase_unchecked [2];
  int phase_failed [2];
  int phase_passed [2];
  int total_checked = 0;
  int total_unchecked = 0;
  int total_passed = 0;
  int total_failed = 0;

  function automatic void clear_phase();
    for (int s = 0; s < 2; s++) begin
      phase_flits[s] = 0;
      phase_unchecked[s] = 0;
      phase_failed[s] = 0;
      phase_passed[s] = 0;
    end
  endfunction

  // Checker and driver
  initial begin
    for (int c = 0; c < MAX_CYCLES; c++)
      ev_verdict[c] = -1;
    for (int c = 0; c < 5; c++)
      ev_reset[c] = 1'b1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    enable_rise = 1'b0;
    enable_set = 1'b0;
    flit_begin = 1'b0;
    flit_set = 1'b0;
    beat_valid = 1'b0;
    beat_index = '0;
    beat_set = 1'b0;
    beat_data = '0;
    sram_write = 1'b0;
    sram_addr = '0;
    sram_wdata = '0;
  end

  always @(posedge clk) begin : check_cycle
    int id;
    int next;
    bit checked;
    bit expect_error;
    bit set;
    bit flit_trigger;
    bit start;
    int bank;

    for (int s = 0; s < 2; s++)
      usable_history[cycle][s] = model_usable(1'(s));
    reloading_history[cycle] = reloading;
    set_valid_history[cycle] = set_valid;
    bank_valid_history[cycle] = 2'(u_dut.bank_valid);
    loaded_history[cycle] = loaded_set;

    // outputs of this cycle
    if (checking) begin
      if (reloading !== m_reloading) begin
        $display("ERROR: cycle %0d reloading %b, model %b", cycle, reloading, m_reloading);
        errors++;
      end
      if (set_valid !== (MATRIX_SETS == 1 ? m_valid[0] : m_valid[m_loaded])) begin
        $display("ERROR: cycle %0d set_valid %b", cycle, set_valid);
        errors++;
      end
      if (loaded_set !== m_loaded) begin
        $display("ERROR: cycle %0d loaded_set %b, model %b", cycle, loaded_set, m_loaded);
        errors++;
      end

      id = ev_verdict[cycle];
      if (verdict_valid !== (id >= 0)) begin
        $display("ERROR: cycle %0d verdict_valid %b, expected %b", cycle, verdict_valid, id >= 0);
        errors++;
      end else if (id < 0 && (verdict_error !== 1'b0 || verdict_unchecked !== 1'b0)) begin
        $display("ERROR: cycle %0d verdict flags without verdict_valid", cycle);
        errors++;
      end else if (id >= 0) begin
        set = 1'(flits[id].set);
        checked = 1'b1;
        for (int c = flits[id].first_cycle; c < flits[id].first_cycle + WINDOW; c++)
          checked &= usable_history[c][set];
        bank = MATRIX_SETS == 1 ? 0 : int'(set);
        expect_error = !checked || bank_set[bank].state(flits[id], 1'b1) != bank_set[bank].residue;
        if (verdict_unchecked !== !checked || verdict_error !== expect_error) begin
          $display("ERROR: cycle %0d flit %0d (set %0d, kind %0d) error %b unchecked %b, expected %b %b",
                   cycle, id, set, flits[id].kind, verdict_error, verdict_unchecked, expect_error, !checked);
          errors++;
        end
        flits[id].done = 1'b1;
        flits[id].unchecked = verdict_unchecked;
        flits[id].error = verdict_error;
        phase_flits[set]++;
        if (verdict_unchecked) begin
          phase_unchecked[set]++;
          total_unchecked++;
        end else begin
          total_checked++;
          if (verdict_error) begin
            phase_failed[set]++;
            total_failed++;
          end else begin
            phase_passed[set]++;
            total_passed++;
          end
        end
      end

      // macro enables stay low in scan shift
      if (scan_en && (u_dut.u_sram.u_ram_lo.ce_in !== 1'b0 || u_dut.u_sram.u_ram_lo.we_in !== 1'b0
                      || u_dut.u_sram.u_ram_hi.ce_in !== 1'b0 || u_dut.u_sram.u_ram_hi.we_in !== 1'b0)) begin
        $display("ERROR: cycle %0d SRAM enabled in scan shift", cycle);
        errors++;
      end

      // reload length, from the trigger to the first cycle without `reloading`
      if (reloading && dut_reload_rise < 0)
        dut_reload_rise = cycle;
      if (!reloading && dut_reload_rise >= 0) begin
        if (cycle - m_start_cycle > reload_longest)
          reload_longest = cycle - m_start_cycle;
        if (cycle - m_start_cycle > RELOAD_LIMIT) begin
          $display("ERROR: reload from cycle %0d ended in cycle %0d", m_start_cycle, cycle);
          errors++;
        end
        dut_reload_rise = -1;
      end
    end

    // model update with the inputs of this cycle
    if (ev_reset[cycle]) begin
      m_reloading = 1'b0;
      m_valid[0] = 1'b0;
      m_valid[1] = 1'b0;
      m_loaded = 1'b0;
      dut_reload_rise = -1;
      checking = 1'b1;
    end else begin
      flit_trigger = ev_begin[cycle] && !m_reloading && !model_usable(ev_begin_set[cycle]);
      start = ev_rise[cycle] || flit_trigger;
      if (start) begin
        m_reloading = 1'b1;
        m_reload_set = ev_rise[cycle] ? ev_rise_set[cycle] : ev_begin_set[cycle];
        m_count = 0;
        m_start_cycle = cycle;
        reload_starts++;
        if (MATRIX_SETS == 1 || ev_rise[cycle]) begin
          m_valid[0] = 1'b0;
          m_valid[1] = 1'b0;
        end else begin
          m_valid[m_reload_set] = 1'b0;
        end
      end else if (m_reloading) begin
        m_count++;
        if (m_count == RELOAD_CYCLES) begin
          m_reloading = 1'b0;
          m_valid[MATRIX_SETS == 1 ? 0 : m_reload_set] = 1'b1;
          m_loaded = m_reload_set;
          bank_set[MATRIX_SETS == 1 ? 0 : int'(m_reload_set)] = sram_set[m_reload_set];
        end
      end
    end

    // inputs of the next cycle
    next = cycle + 1;
    rst_n <= !ev_reset[next];
    scan_en <= ev_scan[next];
    enable_rise <= ev_rise[next];
    enable_set <= ev_rise[next] ? ev_rise_set[next] : 1'($urandom);
    flit_begin <= ev_begin[next];
    flit_set <= ev_begin[next] ? ev_begin_set[next] : 1'($urandom);
    beat_valid <= ev_beat[next];
    beat_index <= ev_beat[next] ? ev_index[next] : 4'($urandom);
    beat_set <= ev_beat[next] ? ev_set[next] : 1'($urandom);
    beat_data <= ev_beat[next] ? ev_data[next] : random128();
    sram_write <= ev_write[next];
    sram_addr <= ev_write[next] ? ev_waddr[next] : 8'($urandom);
    sram_wdata <= ev_write[next] ? ev_wdata[next] : random128();

    cycle <= next;
    if (next >= MAX_CYCLES - 1) begin
      $display("ERROR: out of cycles");
      $display("TEST FAIL");
      $fatal(1, "fec_crc_unit_tb timed out");
    end
  end

  // Scheduling helpers; the scenario writes entries at least three cycles ahead
  int next_beat_cycle = 0;
  int last_begin_cycle = -100;
  int last_write_cycle = 0;
  int last_verdict_cycle = 0;
  int last_event_cycle = 0;

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // One flit; gap is the number of idle cycles ahead of its beat 0, lead the extra delay from flit_begin
  function automatic int add_flit(int slot, int kind, int gap, int lead);
    int id;
    int first;
    int begin_cycle;
    id = flit_count++;
    first = max2(next_beat_cycle + gap, cycle + 3 + 21 + lead);
    begin_cycle = max2(first - 21 - lead, max2(last_begin_cycle + 16, cycle + 3));
    flits[id] = new();
    if (!sram_set[slot].make_flit(flits[id], kind, near_bit)) begin
      $display("ERROR: testbench cross-check failed on flit %0d (set %0d, kind %0d)", id, slot, kind);
      errors++;
    end
    flits[id].set = slot;
    flits[id].first_cycle = first;
    flits[id].kind = kind;
    ev_begin[begin_cycle] = 1'b1;
    ev_begin_set[begin_cycle] = 1'(slot);
    for (int k = 0; k < 16; k++) begin
      ev_beat[first + k] = 1'b1;
      ev_index[first + k] = 4'(k);
      ev_set[first + k] = 1'(slot);
      ev_data[first + k] = flits[id].beat[k];
    end
    ev_verdict[first + 17] = id;
    next_beat_cycle = first + 16;
    last_begin_cycle = begin_cycle;
    last_verdict_cycle = first + 17;
    return id;
  endfunction

  function automatic int add_flit_at(int slot, int kind, int first);
    if (first < next_beat_cycle || first < cycle + 24)
      $fatal(1, "flit placed in the past");
    next_beat_cycle = first;
    return add_flit(slot, kind, 0, 0);
  endfunction

  function automatic int random_kind();
    int draw;
    draw = $urandom_range(9);
    if (draw < 5)
      return crc_set::PASS;
    if (draw < 7)
      return crc_set::FLIP;
    if (draw < 9)
      return crc_set::MASKED_NOISE;
    return crc_set::RANDOM;
  endfunction

  function automatic void add_traffic(int slot, int count);
    int id;
    for (int n = 0; n < count; n++)
      id = add_flit(slot, random_kind(), 0, 0);
  endfunction

  function automatic void add_rise(int at, bit set);
    ev_rise[at] = 1'b1;
    ev_rise_set[at] = set;
    last_event_cycle = max2(last_event_cycle, at);
  endfunction

  function automatic void new_random_set(int slot, int first, int last);
    sram_set[slot] = new();
    sram_set[slot].make_random(first, last);
  endfunction

  function automatic void new_serial_set(int slot, int first, int last);
    sram_set[slot] = new();
    if (!sram_set[slot].make_serial(first, last)) begin
      $display("ERROR: serial CRC set without full rank");
      errors++;
    end
  endfunction

  // Writes every row of a set (junk in rows 99 to 127) in random order with random gaps
  task automatic write_set(int slot);
    int order [128];
    int pick;
    int swap;
    int at;
    for (int t = 0; t < 128; t++)
      order[t] = t;
    for (int t = 127; t > 0; t--) begin
      pick = $urandom_range(t);
      swap = order[t];
      order[t] = order[pick];
      order[pick] = swap;
    end
    for (int t = 0; t < 128; t++) begin
      at = max2(last_write_cycle + 1 + $urandom_range(2), cycle + 3);
      ev_write[at] = 1'b1;
      ev_waddr[at] = {1'(slot), 7'(order[t])};
      ev_wdata[at] = sram_set[slot].row(order[t]);
      last_write_cycle = at;
    end
    wait_cycle(last_write_cycle + 2);
  endtask

  task automatic wait_idle();
    wait_cycle(max2(max2(last_verdict_cycle, next_beat_cycle), last_event_cycle) + 2);
    while (m_reloading)
      @(posedge clk);
    wait_cycle(cycle + 3);
    next_beat_cycle = cycle + 3;
  endtask

  task automatic expect_true(bit condition, string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Reload state from a trigger through a restart to the end of the restarted reload
  task automatic check_restart(string name, int trigger, int restart, bit old_set, bit new_set);
    int high;
    int finish;
    logic [1:0] loaded_bank;
    finish = restart + RELOAD_CYCLES;
    high = 0;
    while (restart + 1 + high < MAX_CYCLES && reloading_history[restart + 1 + high] === 1'b1)
      high++;
    expect_true(high == RELOAD_CYCLES,
                $sformatf("%s: reloading high %0d cycles after the restart, expected %0d", name, high, RELOAD_CYCLES));
    for (int c = trigger + 1; c <= finish; c++) begin
      if (reloading_history[c] !== 1'b1 || set_valid_history[c] !== 1'b0 || bank_valid_history[c] !== 2'b00
          || loaded_history[c] !== old_set) begin
        $display("ERROR: %s: cycle %0d (restart + %0d) reloading %b set_valid %b bank_valid %b loaded_set %b",
                 name, c, c - restart, reloading_history[c], set_valid_history[c], bank_valid_history[c],
                 loaded_history[c]);
        errors++;
        break;
      end
    end
    loaded_bank = MATRIX_SETS == 1 ? 2'b01 : 2'b01 << new_set;
    expect_true(reloading_history[finish + 1] === 1'b0 && set_valid_history[finish + 1] === 1'b1
                && bank_valid_history[finish + 1] === loaded_bank && loaded_history[finish + 1] === new_set,
                $sformatf("%s: set %0d loaded in the cycle after the restarted reload", name, new_set));
  endtask

  task automatic report_phase(string name);
    $display("%s: set 0: %3d flits %3d passed %3d failed %2d unchecked | set 1: %3d flits %3d passed %3d failed %2d unchecked",
             name, phase_flits[0], phase_passed[0], phase_failed[0], phase_unchecked[0],
             phase_flits[1], phase_passed[1], phase_failed[1], phase_unchecked[1]);
  endtask

  // Scenario
  initial begin : scenario
    int at;
    int id;
    int first;
    int edge_late;
    int edge_clear;
    int edge_early;
    int edge_first;

    wait_cycle(6);

    // SRAM writes while idle: set 0 random, masked at both ends; set 1 from the serial CRC
    new_random_set(0, 5, 250);
    new_serial_set(1, 19, 233);
    write_set(0);

    // A write during scan shift must not reach the SRAM
    at = cycle + 4;
    for (int c = 0; c < 6; c++)
      ev_scan[at + c] = 1'b1;
    ev_write[at + 2] = 1'b1;
    ev_waddr[at + 2] = {1'b0, 7'd10};
    ev_wdata[at + 2] = random128();
    ev_write[at + 3] = 1'b1;
    ev_waddr[at + 3] = {1'b0, 7'd98};
    ev_wdata[at + 3] = random128();
    last_write_cycle = at + 8;
    wait_cycle(at + 10);

    write_set(1);
    wait_idle();

    // First reload, then checked traffic of set 0
    clear_phase();
    add_rise(cycle + 5, 1'b0);
    wait_idle();
    expect_true(set_valid && loaded_set == 1'b0, "set 0 is loaded after the first reload");
    add_traffic(0, 24);
    wait_idle();
    report_phase("set 0 back to back");
    expect_true(phase_unchecked[0] == 0 && phase_flits[0] == 24, "every set 0 flit is checked");
    expect_true(phase_passed[0] > 0 && phase_failed[0] > 0, "both outcomes seen");

    // Flits that miss the residue in one bit, each bit once
    clear_phase();
    for (int b = 0; b < 64; b++) begin
      near_bit = b;
      id = add_flit(0, crc_set::NEAR, 0, 0);
    end
    wait_idle();
    report_phase("one bit off the residue");
    expect_true(phase_failed[0] == 64, "every compare bit fails its flit");

    // Enable rise in traffic: at most 8 unchecked flits
    clear_phase();
    add_traffic(0, 5);
    add_rise(next_beat_cycle - 13, 1'b0);
    add_traffic(0, 20);
    wait_idle();
    report_phase("enable rise in traffic");
    expect_true(phase_unchecked[0] >= 1 && phase_unchecked[0] <= 8, "1 to 8 flits unchecked by a reload");

    // A flit naming the other set starts its reload
    clear_phase();
    add_traffic(0, 4);
    add_traffic(1, 14);
    wait_idle();
    report_phase("flit names set 1");
    expect_true(phase_unchecked[1] >= 1 && phase_unchecked[0] + phase_unchecked[1] <= 8,
                "1 to 8 flits unchecked by a reload");
    expect_true(phase_passed[1] > 0, "set 1 flits pass after their reload");
    if (MATRIX_SETS == 2)
      expect_true(phase_unchecked[0] == 0, "set 0 flits stay checked during the bank 1 reload");

    // Enable rise restarts a running reload with the other set
    clear_phase();
    add_traffic(1, 3);
    add_rise(next_beat_cycle - 10, 1'b1);
    add_traffic(1, 3);
    add_rise(next_beat_cycle - 4, 1'b0);
    add_traffic(1, 4);
    add_traffic(0, 16);
    add_traffic(1, 10);
    wait_idle();
    report_phase("restart mid-reload");

    // Window edges: a reload seen in the verdict cycle, and the first cycles after a reload
    clear_phase();
    wait_idle();
    add_rise(cycle + 5, 1'b0);
    wait_idle();
    first = cycle + 30;
    edge_late = add_flit_at(0, crc_set::PASS, first);
    add_rise(first + 16, 1'b0);
    wait_idle();
    first = cycle + 30;
    edge_clear = add_flit_at(0, crc_set::PASS, first);
    add_rise(first + 17, 1'b0);
    first += 17 + RELOAD_CYCLES;
    edge_early = add_flit_at(0, crc_set::PASS, first);
    wait_idle();
    add_rise(cycle + 5, 1'b0);
    edge_first = add_flit_at(0, crc_set::PASS, cycle + 5 + RELOAD_CYCLES + 1);
    wait_idle();
    report_phase("window edges");
    expect_true(flits[edge_late].unchecked, "reload rising in the verdict cycle leaves the flit unchecked");
    expect_true(!flits[edge_clear].unchecked, "reload rising after the verdict leaves the flit checked");
    expect_true(flits[edge_early].unchecked, "beat 0 in the last reload cycle is unchecked");
    expect_true(!flits[edge_first].unchecked, "beat 0 in the first cycle after the reload is checked");

    // Alternating sets, back to back
    clear_phase();
    add_traffic(1, 2);
    add_traffic(0, 2);
    wait_idle();
    clear_phase();
    for (int n = 0; n < 12; n++) begin
      add_traffic(0, 1);
      add_traffic(1, 1);
    end
    wait_idle();
    report_phase("alternating sets");
    if (MATRIX_SETS == 2)
      expect_true(phase_unchecked[0] + phase_unchecked[1] == 0, "both banks loaded: no unchecked flit");

    // Rewrite both sets while idle: set 0 covers the whole flit, set 1 masks its first 11 bytes
    clear_phase();
    new_random_set(0, 0, 255);
    new_serial_set(1, 11, 255);
    write_set(0);
    write_set(1);
    wait_idle();
    add_rise(cycle + 5, 1'b0);
    wait_idle();
    add_traffic(0, 6);
    add_traffic(1, 1);
    add_traffic(0, 12);
    add_traffic(1, 16);
    wait_idle();
    report_phase("rewritten sets");
    if (MATRIX_SETS == 2)
      expect_true(phase_unchecked[0] == 0, "set 0 checked during the background reload of bank 1");

    // Gapped traffic, random sets and flit_begin leads
    clear_phase();
    for (int n = 0; n < 48; n++)
      id = add_flit((n / 12) % 2, random_kind(), $urandom_range(1) == 0 ? 0 : $urandom_range(1, 20),
                    $urandom_range(0, 12));
    wait_idle();
    report_phase("gapped traffic");

    // Reset in a reload, then reload and check
    clear_phase();
    add_rise(cycle + 5, 1'b1);
    wait_cycle(cycle + 40);
    for (int c = 0; c < 3; c++)
      ev_reset[cycle + 3 + c] = 1'b1;
    wait_cycle(cycle + 8);
    expect_true(!reloading && !set_valid, "reset ends the reload and drops the set");
    add_rise(cycle + 5, 1'b1);
    wait_idle();
    add_traffic(1, 6);
    wait_idle();
    report_phase("reset in a reload");
    expect_true(phase_unchecked[1] == 0 && phase_passed[1] > 0, "set 1 checked after the reload");

    // Restart while row 98 of the running reload is issued (trigger + 99) or fetched (trigger + 100), and one
    // cycle either side. The rows in flight still land, and their write of row 98 must not end the restarted
    // reload.
    for (int offset = 98; offset <= 101; offset++) begin
      for (int other = 0; other < 2; other++) begin
        string name;
        bit    new_set;
        bit    old_set;
        bit    first_set;
        int    trigger;
        int    restart;
        int    during;
        int    later;
        new_set = 1'(offset + other);
        old_set = !new_set;
        first_set = other == 0 ? new_set : old_set;
        name = $sformatf("restart at trigger + %0d, set %0d then set %0d", offset, first_set, new_set);
        clear_phase();
        add_rise(cycle + 5, old_set);
        wait_idle();
        trigger = cycle + 5;
        restart = trigger + offset;
        add_rise(trigger, first_set);
        add_rise(restart, new_set);
        during = add_flit_at(int'(new_set), crc_set::PASS, trigger + 104);
        later = add_flit_at(int'(new_set), crc_set::PASS, restart + RELOAD_CYCLES + 1);
        wait_idle();
        report_phase(name);
        check_restart(name, trigger, restart, old_set, new_set);
        expect_true(flits[during].done && flits[during].unchecked,
                    $sformatf("%s: flit inside the restarted reload is unchecked", name));
        expect_true(flits[later].done && !flits[later].unchecked && !flits[later].error,
                    $sformatf("%s: flit after the restarted reload checks clean against set %0d", name, new_set));
      end
    end

    // Every verdict arrived
    for (int n = 0; n < flit_count; n++)
      if (!flits[n].done) begin
        $display("ERROR: flit %0d gave no verdict", n);
        errors++;
      end

    $display("MATRIX_SETS=%0d: %0d cycles, %0d flits, %0d checked (%0d passed, %0d failed), %0d unchecked",
             MATRIX_SETS, cycle, flit_count, total_checked, total_passed, total_failed, total_unchecked);
    $display("reloads %0d, longest from trigger to end %0d cycles", reload_starts, reload_longest);
    if (errors == 0 && total_passed > 50 && total_failed > 20) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
      $fatal(1, "fec_crc_unit_tb failed");
    end
  end

endmodule

`timescale 1ns/1ps

module acq_tb;

  import acq_tb_pkg::*;

  localparam logic [7:0] PllConfig = 8'h2d;
  localparam real CorePeriod = 8.146;

  // round 0 of dwell 0 runs from about 16,500 to 23,800 core cycles after a start, and round 1 to
  // about 31,100
  localparam longint unsigned MidRound = 20000;
  localparam longint unsigned RoundEnd = 26000;
  localparam longint unsigned DwellEnd = 34000;
  localparam longint unsigned StallCycles = 14000;
  localparam int AllAlignments = 32;
  localparam int CoreWriteSettle = 16;

  real ref_period = 97.75;
  real ring_period = 40.0;
  real ring_phase;
  int unsigned seed = 1;
  string test_name = "workload";
  string case_dir = "";

  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic trk_ready = 1'b1;

  logic [7:0] ring_data_in;
  logic ring_frame_in;
  logic [7:0] ring_data_out;
  logic ring_frame_out;
  logic [7:0] scan_out;
  logic trk_valid;
  logic [63:0] trk_data;
  logic core_clk;

  acq_engine dut (
    .ref_clk_i    (ref_clk),
    .rf_in_p      (1'b0),
    .rf_in_n      (1'b0),
    .core_rst_ni  (core_rst_n),
    .sample_rst_ni(sample_rst_n),
    .ring_rst_ni  (ring_rst_n),
    .ring_clk_i   (ring_clk),
    .ring_data_i  (ring_data_in),
    .ring_frame_i (ring_frame_in),
    .ring_data_o  (ring_data_out),
    .ring_frame_o (ring_frame_out),
    .scan_mode_i  (scan_mode),
    .scan_en_i    (scan_enable),
    .scan_in_i    (scan_in),
    .scan_out_o   (scan_out),
    .trk_valid_o  (trk_valid),
    .trk_data_o   (trk_data),
    .trk_ready_i  (trk_ready),
    .core_clk_o   (core_clk)
  );

  ring_master ring (
    .clk_i         (ring_clk),
    .rst_ni        (ring_rst_n),
    .send_data_o   (ring_data_in),
    .send_frame_o  (ring_frame_in),
    .return_data_i (ring_data_out),
    .return_frame_i(ring_frame_out)
  );

  track_monitor track (
    .clk_i      (core_clk),
    .core_rst_ni(core_rst_n),
    .valid_i    (trk_valid),
    .data_i     (trk_data),
    .ready_i    (trk_ready)
  );

  // clocks, with +period_ns for the ring clock, the first clock that the design lists
  initial begin
    void'($value$plusargs("period_ns=%f", ring_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_phase = real'($urandom_range(399)) / 10.0;
    fork
      forever #(ref_period / 2.0) ref_clk = ~ref_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // tracking link ready
  localparam int ReadyHigh = 0;
  localparam int ReadyLow = 1;
  localparam int ReadyRandom = 2;

  int ready_mode = ReadyHigh;

  always @(posedge core_clk)
    case (ready_mode)
      ReadyLow: trk_ready <= 1'b0;
      ReadyRandom: trk_ready <= 1'($urandom_range(1));
      default: trk_ready <= 1'b1;
    endcase

  // case files, with three slots of records or more
  localparam int MaxCaseSlots = 24;
  localparam int CaseLines = AllAlignments * MaxCaseSlots * 8;

  logic [31:0] twiddle [256];
  logic [31:0] seed_words [5];
  logic [9:0] offsets [8];
  logic [63:0] expected [CaseLines];
  logic [63:0] sums [CaseLines];
  int case_slots = 3;

  task automatic load_case(input string argument);
    int lines = 0;

    if (!$value$plusargs({argument, "=%s"}, case_dir))
      fail($sformatf("no case given with +%s=", argument));
    twiddle[255] = '1;
    seed_words[4] = '1;
    foreach (expected[line]) begin
      expected[line] = '1;
      sums[line] = '1;
    end
    $readmemh({case_dir, "/twiddle.hex"}, twiddle);
    $readmemh({case_dir, "/seed.hex"}, seed_words);
    $readmemh({case_dir, "/offsets.hex"}, offsets);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/sums.hex"}, sums);
    while (lines < CaseLines && expected[lines] != '1)
      lines++;
    case_slots = lines / (AllAlignments * 8);
    if (twiddle[255] == '1 || seed_words[4] == '1 || case_slots < 3 || lines % (AllAlignments * 8) != 0
        || sums[lines - 1] == '1)
      fail($sformatf("the case %s is missing or short", case_dir));
    rf_stim_pkg::sample_file = {case_dir, "/samples.hex"};
    $display("case %s, %0d slots", case_dir, case_slots);
  endtask

  // record checks
  bit [AllAlignments-1:0] candidates;
  int search_records;
  int last_partition;
  int last_round;
  int last_slot;
  int slots = 64;
  bit [7:0] dwell_pairs [64];
  longint unsigned round_first [64][2];
  longint unsigned round_last [64][2];
  longint unsigned search_start;

  bit per_slot_alignment = 1'b0;
  bit [AllAlignments-1:0] slot_alignments [64];

  // with same_bin at 0 or more, every partition and round is expected to give the record of that
  // position of the case, under its own partition and round fields
  int same_bin = -1;

  // revision code read from the ID registers, and the one that +revision asks for; the sum field is
  // judged at the asked revision's scale, else at the one read
  int revision = -1;
  int wanted_revision = -1;

  function automatic int sum_revision();
    if (wanted_revision >= 0)
      return wanted_revision;
    return revision;
  endfunction

  // an unknown code has already failed, and its records are then judged at the scale of revision 1
  function automatic logic [11:0] sum_field(logic [63:0] power_sum);
    int shift = sum_revision() == 0 ? SumShift[0] : SumShift[1];
    logic [63:0] field = power_sum >> shift;
    return field > 64'(SumLimit) ? 12'(SumLimit) : field[11:0];
  endfunction

  // every field but the sum from expected.hex, and the sum field from the power sum of sums.hex
  function automatic logic [63:0] expected_record(int alignment, int slot, int round, int partition);
    int line = (alignment * case_slots + slot) * 8 + (same_bin < 0 ? round * 4 + partition : same_bin);
    logic [63:0] word = {expected[line][63:12], sum_field(sums[line])};
    if (same_bin < 0)
      return word;
    return {2'(partition), 1'(round), word[60:0]};
  endfunction

  function automatic int first_alignment(bit [AllAlignments-1:0] mask);
    for (int a = 0; a < AllAlignments; a++)
      if (mask[a])
        return a;
    return -1;
  endfunction

  function automatic void check_record(logic [63:0] record, longint unsigned at_cycle);
    int partition = int'(record[63:62]);
    int round = int'(record[61]);
    int slot;
    bit [AllAlignments-1:0] matching = '0;

    if (search_records == 0) begin
      slot = int'(record[60:56]);
      if (partition != 0 || round != 0)
        fail($sformatf("first record of the search is not partition 0 of round 0: %s", record_text(record)));
    end else if (last_partition != 3) begin
      slot = last_slot;
      if (partition != last_partition + 1 || round != last_round || int'(record[60:56]) != last_slot % 32)
        fail($sformatf("record out of order after p%0d r%0d slot %0d: %s", last_partition, last_round,
                       last_slot % 32, record_text(record)));
    end else if (last_round == 0) begin
      slot = last_slot;
      if (partition != 0 || round != 1 || int'(record[60:56]) != last_slot % 32)
        fail($sformatf("round 1 of slot %0d does not follow its round 0: %s", last_slot % 32, record_text(record)));
    end else begin
      slot = last_slot + ((int'(record[60:56]) - last_slot) & 31);
      if (partition != 0 || round != 0 || slot == last_slot)
        fail($sformatf("a new dwell does not begin after slot %0d: %s", last_slot % 32, record_text(record)));
    end

    search_records++;
    last_partition = partition;
    last_round = round;
    last_slot = slot;
    if (slot < 64) begin
      if (dwell_pairs[slot][round * 4 + partition])
        fail($sformatf("record repeated: %s", record_text(record)));
      dwell_pairs[slot][round * 4 + partition] = 1'b1;
      if (partition == 0)
        round_first[slot][round] = at_cycle;
      if (partition == 3)
        round_last[slot][round] = at_cycle;
    end

    if (slot >= case_slots)
      return;
    check_count++;

    // a sample reset may move the place of later slots, so each slot keeps the alignments that its own records allow
    if (per_slot_alignment) begin
      for (int a = 0; a < AllAlignments; a++)
        if (expected_record(a, slot, round, partition) == record)
          matching[a] = 1'b1;
      slot_alignments[slot] &= matching;
      return;
    end

    for (int a = 0; a < AllAlignments; a++)
      if (candidates[a] && expected_record(a, slot, round, partition) == record)
        matching[a] = 1'b1;
    if (matching != 0) begin
      candidates = matching;
    end else begin
      int best = 0;
      int best_distance = 65;
      for (int a = 0; a < AllAlignments; a++)
        if (candidates[a] && $countones(expected_record(a, slot, round, partition) ^ record) < best_distance) begin
          best = a;
          best_distance = $countones(expected_record(a, slot, round, partition) ^ record);
        end
      fail($sformatf("record at core cycle %0d is %s, the nearest expected (alignment %0d) is %s", at_cycle,
                     record_text(record), best, record_text(expected_record(best, slot, round, partition))));
    end
  endfunction

  function automatic void new_search();
    candidates = '1;
    foreach (slot_alignments[slot])
      slot_alignments[slot] = '1;
    search_records = 0;
    last_partition = 3;
    last_round = 1;
    last_slot = -1;
    for (int slot = 0; slot < slots; slot++)
      dwell_pairs[slot] = '0;
  endfunction

  always @(track.taken) begin
    logic [63:0] record;
    longint unsigned at_cycle;
    while (track.pending() > 0) begin
      track.take(record, at_cycle);
      check_record(record, at_cycle);
    end
  end

  task automatic wait_records(input int count, input real limit_ns);
    realtime deadline = $realtime + limit_ns;
    while (search_records < count && $realtime < deadline)
      #(200);
    if (search_records < count)
      fail($sformatf("%0d records arrived within %0.0f ns, expected %0d", search_records, limit_ns, count));
  endtask

  task automatic expect_no_record(input string reason);
    if (search_records != 0)
      fail($sformatf("%0d records left %s", search_records, reason));
  endtask

  // ring requests
  task automatic ring_request(input int kind, input int target, input logic [7:0] address, input logic [31:0] value,
                              input logic [31:0] mask);
    longint unsigned ticket = ring.post(kind, target, address, value, mask);
    wait (ring.served >= ticket);
  endtask

  task automatic write(input int target, input logic [7:0] address, input logic [31:0] value);
    ring_request(OpWrite, target, address, value, '1);
  endtask

  task automatic write_now(input int target, input logic [7:0] address, input logic [31:0] value);
    ring_request(OpWriteNow, target, address, value, '1);
  endtask

  task automatic read(input int target, input logic [7:0] address, output logic [31:0] value);
    ring_request(OpRead, target, address, 32'h0, '1);
    value = ring.read_value;
  endtask

  task automatic expect_register(input int target, input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] value);
    ring_request(OpExpect, target, address, value, mask);
  endtask

  task automatic send_burst(input logic [7:0] bytes []);
    foreach (bytes[k])
      ring.add_burst_byte(bytes[k]);
    ring_request(OpBurst, 0, 8'h0, 32'h0, '1);
  endtask

  task automatic wait_ring_idle();
    ring.idle(CoreWriteSettle);
  endtask

  task automatic wait_core(input longint unsigned cycles);
    longint unsigned end_cycle = track.cycle + cycles;
    while (track.cycle < end_cycle)
      @(posedge core_clk);
  endtask

  task automatic wait_from_start(input longint unsigned cycles);
    while (track.cycle < search_start + cycles)
      @(posedge core_clk);
  endtask

  // resets
  task automatic reset_design();
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    #(400);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    ring.idle(8);
    ring.check_enable = 1'b1;
    track.judge = 1'b1;
    read_revision();
  endtask

  // revision code
  task automatic read_revision();
    logic [31:0] value;
    int codes [5];

    for (int node = 0; node <= TargetTop; node++) begin
      read(node, AddrId, value);
      codes[node] = int'(value[7:4]);
      expect_equal($sformatf("ID of %s outside the revision code", target_name(node)), value & IdConstant,
                   node == TargetTop ? TopId : PartId + 32'(node));
    end
    revision = codes[TargetTop];
    for (int node = 0; node < 4; node++)
      if (codes[node] != revision)
        fail($sformatf("revision code %0d in u_corr%0d differs from the top's %0d", codes[node], node, revision));
    if (!(revision inside {0, 1}))
      fail($sformatf("unknown revision code %0d", revision));
    if (wanted_revision >= 0 && revision != wanted_revision)
      fail($sformatf("revision code %0d read, +revision=%0d expected", revision, wanted_revision));
    $display("revision code %0d, sum field judged at a shift of %0d", revision,
             sum_revision() == 0 ? SumShift[0] : SumShift[1]);
  endtask

  function automatic logic [31:0] id_value(int node);
    return (node == TargetTop ? TopId : PartId + 32'(node)) | 32'(revision[3:0]) << 4;
  endfunction

  task automatic wait_lock();
    logic [31:0] status;
    realtime deadline = $realtime + 30000.0;
    do begin
      ring.idle(20);
      read(TargetTop, AddrTopStatus, status);
    end while (!status[0] && $realtime < deadline);
    if (!status[0])
      fail("the PLL did not lock within 30 us");
  endtask

  task automatic enable_pll(input logic [7:0] config_value);
    write(TargetTop, AddrPll, {23'h0, 1'b1, config_value});
    wait_lock();
  endtask

  task automatic expect_clock_stopped(input string reason);
    longint unsigned prior = track.cycle;
    #(400);
    if (track.cycle != prior)
      fail($sformatf("core_clk_o still runs %s", reason));
  endtask

  task automatic expect_ring_reset_values();
    expect_register(TargetTop, AddrPll, 32'h0000_01ff, 32'h0);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, CoreReset);
    for (int i = 0; i < 5; i++)
      expect_register(TargetTop, AddrSeed + 8'(i), SeedMask[i], 32'h0);
    expect_register(TargetTop, AddrTwiddleAddr, 32'hff, 32'h0);
    for (int p = 0; p < 4; p++) begin
      expect_register(p, AddrOffset0, 32'h3ff, 32'h0);
      expect_register(p, AddrOffset1, 32'h3ff, 32'h0);
      expect_register(p, AddrPartStatus, 32'h0000_ff06, CoreReset);
      expect_register(p, AddrTwiddleAddr, 32'hff, 32'h0);
    end
  endtask

  // configuration
  task automatic load_twiddles();
    write(TargetTop, AddrTwiddleAddr, 32'h0);
    write(TargetAll, AddrTwiddleAddr, 32'h0);
    for (int e = 0; e < 256; e++) begin
      write(TargetTop, AddrTwiddleData, twiddle[e]);
      write(TargetAll, AddrTwiddleData, twiddle[e]);
    end
    wait_ring_idle();
    expect_register(TargetTop, AddrTwiddleAddr, 32'hff, 32'h0);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff02, 32'h0);
    for (int p = 0; p < 4; p++) begin
      expect_register(p, AddrTwiddleAddr, 32'hff, 32'h0);
      expect_register(p, AddrPartStatus, 32'h0000_ff02, 32'h0);
    end
  endtask

  task automatic write_settings();
    for (int i = 0; i < 5; i++) begin
      write(TargetTop, AddrSeed + 8'(i), seed_words[i]);
      if (i < 4) begin
        write(i, AddrOffset0, 32'(offsets[i]));
        write(i, AddrOffset1, 32'(offsets[4 + i]));
      end
    end
    wait_ring_idle();
  endtask

  task automatic configure();
    write_settings();
    write(TargetTop, AddrTopStatus, CoreReset | Refused);
    write(TargetAll, AddrPartStatus, CoreReset);
    for (int i = 0; i < 5; i++)
      expect_register(TargetTop, AddrSeed + 8'(i), SeedMask[i], seed_words[i]);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked);
    for (int p = 0; p < 4; p++) begin
      expect_register(p, AddrOffset0, 32'h3ff, 32'(offsets[p]));
      expect_register(p, AddrOffset1, 32'h3ff, 32'(offsets[4 + p]));
      expect_register(p, AddrPartStatus, 32'h0000_ff06, 32'h0);
    end
  endtask

  task automatic boot();
    reset_design();
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, CoreReset);
    enable_pll(PllConfig);
    load_twiddles();
    configure();
  endtask

  // searches
  task automatic start(input int dwells);
    write(TargetTop, AddrCommand, {16'h0, 8'(dwells), 8'h01});
  endtask

  task automatic start_search(input int dwells);
    if (track.pending() != 0 || search_records != 0)
      fail("records left before a search");
    new_search();
    start(dwells);
    rf_stim_pkg::restart++;
    search_start = track.cycle;
  endtask

  task automatic expect_refused(input string reason, input bit running);
    logic [31:0] status;
    ring.idle(CoreWriteSettle);
    read(TargetTop, AddrTopStatus, status);
    if (!status[4] || status[3] != running)
      fail($sformatf("a start %s was not refused, STATUS 0x%08h", reason, status));
    write(TargetTop, AddrTopStatus, Refused);
  endtask

  task automatic wait_idle(input real limit_ns);
    logic [31:0] status;
    realtime deadline = $realtime + limit_ns;
    do begin
      ring.idle(50);
      read(TargetTop, AddrTopStatus, status);
    end while (status[3] && $realtime < deadline);
    if (status[3])
      fail("the search still runs");
  endtask

  task automatic expect_dwells(input int first_slot, input int dwells, input string what);
    for (int slot = 0; slot < slots; slot++) begin
      bit wanted = slot >= first_slot && slot < first_slot + dwells;
      if (wanted && dwell_pairs[slot] != 8'hff)
        fail($sformatf("slot %0d gave the records 0b%08b, not all eight", slot, dwell_pairs[slot]));
      if (!wanted && dwell_pairs[slot] != 0)
        fail($sformatf("slot %0d gave records, none expected", slot));
    end
    $display("%s: %0d records checked, alignment %0d", what, search_records, first_alignment(candidates));
    search_records = 0;
  endtask

  task automatic search(input int dwells, input string what);
    start_search(dwells);
    wait_records(dwells * 8, 200000.0 + real'(dwells) * 140000.0);
    wait_idle(20000.0);
    wait_core(2000);
    expect_dwells(0, dwells, what);
  endtask

  // tests
  task automatic test_workload();
    bit [1023:0] searched_bins = '0;
    longint unsigned round_cycles;
    longint unsigned latency = 0;

    load_case("case");
    boot();
    for (int i = 0; i < 8; i++) begin
      if (searched_bins[offsets[i]])
        fail($sformatf("offset %0d is searched twice in a dwell", offsets[i]));
      searched_bins[offsets[i]] = 1'b1;
    end
    $display("eight distinct bins written and read back");

    start_search(3);
    wait_records(24, 700000.0);
    wait_idle(20000.0);
    wait_core(2000);
    for (int slot = 0; slot < 3; slot++)
      if (dwell_pairs[slot] == 8'hff && round_last[slot][1] - round_last[slot][0] > latency)
        latency = round_last[slot][1] - round_last[slot][0];
    expect_dwells(0, 3, "workload");

    // a round's records leave at a fixed latency after its start while the link is ready, so the
    // first records of the first and last dwells are as far apart as the starts of those rounds
    round_cycles = (round_first[2][0] - round_first[0][0] + 2) / 4;
    $display("FIGURE round_cycles %0d", round_cycles);

    // the second round of a dwell starts once the partitions have handed over the first round's
    // records, so from one round's last record to the next one's is its latency plus that handshake
    $display("FIGURE round_latency_cycles %0d", latency);
  endtask

  task automatic check_drop(input int target, input logic [7:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input bit expect_drop, input string what);
    int node = target == TargetAll ? 0 : target;
    logic [7:0] status_address = node == TargetTop ? AddrTopStatus : AddrPartStatus;
    logic [31:0] prior;
    logic [31:0] status;
    logic [31:0] after;
    read(node, address, prior);
    read(node, status_address, status);
    write(target, address, value);
    ring.idle(CoreWriteSettle);
    read(node, status_address, after);
    expect_equal($sformatf("DROPPED after %s", what), after[15:8], status[15:8] + 8'(expect_drop));
    if (expect_drop)
      expect_register(node, address, mask, prior);
    else
      expect_register(node, address, mask, value);
  endtask

  // two core writes 7 + gap ring cycles apart, to the two registers of one kind: the second is
  // accepted, or dropped and counted without changing its ring copy
  task automatic write_pair(input int target, input int gap, output int drops);
    int first_node = target == TargetAll ? 0 : target;
    int last_node = target == TargetAll ? 3 : target;
    logic [7:0] first = target == TargetTop ? AddrSeed + 2 : AddrOffset0;
    logic [7:0] second = target == TargetTop ? AddrSeed + 3 : AddrOffset1;
    logic [31:0] mask = target == TargetTop ? SeedMask[3] : 32'h3ff;
    logic [31:0] first_value = 32'h0000_0101 << gap;
    logic [31:0] second_value = 32'h0000_0202 << gap;
    logic [31:0] previous [5];
    logic [31:0] status_before [5];
    logic [31:0] status;
    logic [31:0] value;

    drops = 0;
    for (int node = first_node; node <= last_node; node++) begin
      read(node, second, previous[node]);
      read(node, node == TargetTop ? AddrTopStatus : AddrPartStatus, status_before[node]);
    end
    write_now(target, first, first_value);
    ring.idle(gap);
    write_now(target, second, second_value);
    ring.idle(CoreWriteSettle);

    for (int node = first_node; node <= last_node; node++) begin
      read(node, second, value);
      read(node, node == TargetTop ? AddrTopStatus : AddrPartStatus, status);
      expect_register(node, first, mask, first_value);
      if (status[15:8] == status_before[node][15:8] + 8'h1) begin
        drops++;
        expect_equal($sformatf("%s register 0x%02h after a dropped write", target_name(node), second), value & mask,
                     previous[node] & mask);
      end else if (status[15:8] == status_before[node][15:8]) begin
        expect_equal($sformatf("%s register 0x%02h after an accepted write", target_name(node), second),
                     value & mask, second_value & mask);
      end else begin
        fail($sformatf("DROPPED of %s went from %0d to %0d over two writes", target_name(node),
                       status_before[node][15:8], status[15:8]));
      end
    end
  endtask

  task automatic close_write_pairs(input string mode);
    int top_drops;
    int partition_drops;
    for (int gap = 0; gap < 3; gap++) begin
      write_pair(TargetTop, gap, top_drops);
      write_pair(TargetAll, gap, partition_drops);
      $display("two core writes %0d cycles apart%s: the second dropped in %0d of 1 top and %0d of 4 partition nodes",
               7 + gap, mode, top_drops, partition_drops);
    end
  endtask

  // the clock muxes may take a few edges to change over, so the first four are not judged
  task automatic scan_shift_and_leave();
    logic [15:0] pattern = 16'hace1;
    int mismatches = 0;

    ring.check_enable = 1'b0;
    track.judge = 1'b0;
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    for (int k = 0; k < 400; k++) begin
      @(ring_clk);
      #(2);
      if (k >= 4 && core_clk !== ring_clk)
        mismatches++;
      if (ring_clk) begin
        pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
        scan_in = pattern[7:0];
      end
    end
    if (mismatches != 0)
      fail($sformatf("core_clk_o differed from ring_clk_i at %0d of 396 edges in scan mode", mismatches));

    // in capture the core runs on ring_clk, and a crossing can then outlast the seven ring cycles
    // from one packet to the next, which it does not on the PLL's core clock
    scan_enable = 1'b0;
    scan_in = '0;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    #(200);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    ring.idle(8);
    ring.check_enable = 1'b1;
    close_write_pairs(" in scan capture");
    ring.check_enable = 1'b0;

    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    #(200);
    scan_mode = 1'b0;
    expect_clock_stopped("after scan mode");
    #(200);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    ring.idle(8);
    ring.check_enable = 1'b1;
    track.judge = 1'b1;
    expect_clock_stopped("after leaving scan mode");
    $display("scan: core_clk_o followed ring_clk_i, the PLL was off after leaving");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] burst [];

    load_case("case");
    reset_design();
    enable_pll(PllConfig);
    scan_shift_and_leave();

    // identity and reset values
    expect_register(TargetTop, AddrId, '1, id_value(TargetTop));
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrId, '1, id_value(p));
    expect_ring_reset_values();
    for (int target = 6; target < 8; target++) begin
      read(target, AddrId, value);
      expect_equal($sformatf("bytes 2 to 5 of a read of target %0d", target), value, 32'h5aa5_3cc3);
    end
    expect_register(TargetTop, 8'h04, '1, 32'h0);
    expect_register(TargetTop, 8'h0f, '1, 32'h0);
    expect_register(TargetTop, 8'hff, '1, 32'h0);
    expect_register(1, 8'h04, '1, 32'h0);
    expect_register(2, 8'h12, '1, 32'h0);
    expect_register(TargetTop, AddrTwiddleData, '1, 32'h0);
    expect_register(1, AddrTwiddleData, '1, 32'h0);
    $display("identities, reset values, write-only and undefined addresses read over the ring");

    // writes before lock
    check_drop(TargetTop, AddrSeed, 32'h0012_3456, SeedMask[0], 1'b1, "a seed write before lock");
    check_drop(TargetTop, AddrTwiddleData, twiddle[0], 32'h0, 1'b1, "a twiddle write before lock");
    check_drop(TargetAll, AddrTwiddleData, twiddle[0], 32'h0, 1'b1, "a partition twiddle write before lock");
    check_drop(3, AddrOffset1, 32'h155, 32'h3ff, 1'b1, "an offset write before lock");
    expect_register(TargetTop, AddrTwiddleAddr, 32'hff, 32'h0);
    for (int p = 0; p < 4; p++) begin
      expect_register(p, AddrTwiddleAddr, 32'hff, 32'h0);
      expect_register(p, AddrPartStatus, 32'h0000_ff06, CoreReset | (p == 3 ? 32'h200 : 32'h100));
    end
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, CoreReset | 32'h200);

    // DROPPED saturates
    for (int k = 0; k < 256; k++) begin
      write_now(TargetTop, AddrSeed, 32'(k + 1));
      write_now(TargetAll, AddrOffset0, 32'(k + 1));
    end
    ring.idle(CoreWriteSettle);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, CoreReset | 32'hff00);
    expect_register(TargetTop, AddrSeed, SeedMask[0], 32'h0);
    for (int p = 0; p < 4; p++) begin
      expect_register(p, AddrPartStatus, 32'h0000_ff06, CoreReset | 32'hff00);
      expect_register(p, AddrOffset0, 32'h3ff, 32'h0);
    end
    write(TargetTop, AddrTopStatus, DroppedClear);
    write(TargetAll, AddrPartStatus, DroppedClear);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, CoreReset);
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrPartStatus, 32'h0000_ff06, CoreReset);
    $display("core writes before lock dropped and counted, DROPPED held at 255 and cleared");

    // plain registers
    write(TargetTop, AddrTwiddleAddr, 32'h0000_00a5);
    for (int p = 0; p < 4; p++)
      write(p, AddrTwiddleAddr, 32'(8'h30 + p));
    expect_register(TargetTop, AddrTwiddleAddr, 32'hff, 32'ha5);
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrTwiddleAddr, 32'hff, 32'(8'h30 + p));
    write(TargetAll, AddrTwiddleAddr, 32'h0000_005c);
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrTwiddleAddr, 32'hff, 32'h5c);
    write(TargetTop, AddrPll, {23'h0, 1'b0, PllConfig});
    expect_register(TargetTop, AddrPll, 32'h1ff, {23'h0, 1'b0, PllConfig});

    // read-only and undefined places
    write(TargetTop, AddrId, 32'h1234_5678);
    write(2, AddrId, 32'h1234_5678);
    write(TargetTop, AddrTopStatus, 32'hffff_7feb);
    write(1, AddrPartStatus, 32'hffff_7ffb);
    write(TargetTop, 8'h04, 32'hffff_ffff);
    write(0, 8'h05, 32'hffff_ffff);
    write(6, AddrTwiddleAddr, 32'h11);
    write(7, AddrTwiddleAddr, 32'h12);
    expect_register(TargetTop, AddrId, '1, id_value(TargetTop));
    expect_register(2, AddrId, '1, id_value(2));
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, CoreReset);
    expect_register(1, AddrPartStatus, 32'h0000_ff06, CoreReset);
    expect_register(TargetTop, 8'h04, '1, 32'h0);
    expect_register(0, 8'h05, '1, 32'h0);
    expect_register(TargetTop, AddrTwiddleAddr, 32'hff, 32'ha5);
    $display("writes to read-only and undefined addresses and targets ignored");

    // bursts of other lengths
    burst = '{8'h84, AddrTwiddleAddr, 8'h00, 8'h00, 8'h77};
    send_burst(burst);
    burst = '{8'h84, AddrTwiddleAddr, 8'h00, 8'h00, 8'h00, 8'h78, 8'h00};
    send_burst(burst);
    burst = '{8'h84, AddrTwiddleAddr, 8'h00, 8'h00, 8'h00, 8'h79, 8'h84, AddrTwiddleAddr, 8'h00, 8'h00, 8'h00, 8'h7a};
    send_burst(burst);
    burst = '{8'h04, AddrId, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    send_burst(burst);
    burst = '{8'h84};
    send_burst(burst);
    expect_register(TargetTop, AddrTwiddleAddr, 32'hff, 32'ha5);
    $display("bursts of 1, 5, 7 and 12 bytes passed unchanged and ignored");

    // lock, then core registers
    enable_pll(PllConfig);
    expect_register(TargetTop, AddrPll, 32'h1ff, {23'h0, 1'b1, PllConfig});
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked | CoreReset);
    write(TargetTop, AddrTopStatus, CoreReset);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked);
    write(2, AddrPartStatus, CoreReset);
    expect_register(2, AddrPartStatus, 32'h0000_ff06, 32'h0);
    expect_register(1, AddrPartStatus, 32'h0000_ff06, CoreReset);
    for (int i = 0; i < 5; i++)
      check_drop(TargetTop, AddrSeed + 8'(i), 32'hffff_ffff ^ (32'h1 << (3 * i)), SeedMask[i], 1'b0, "a seed write");
    check_drop(1, AddrOffset0, 32'hffff_fd55, 32'h3ff, 1'b0, "an offset write");
    check_drop(1, AddrOffset1, 32'h0000_02aa, 32'h3ff, 1'b0, "an offset write");
    check_drop(TargetAll, AddrOffset1, 32'h0000_0123, 32'h3ff, 1'b0, "an offset write to all");
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrOffset1, 32'h3ff, 32'h123);
    $display("RW registers read back after lock");

    // busy and too fast
    write(TargetTop, AddrSeed + 1, 32'h0000_0aaa);
    read(TargetTop, AddrTopStatus, status);
    if (!status[1])
      fail($sformatf("BUSY is not set 4 ring cycles after a seed write, STATUS 0x%08h", status));
    ring.idle(CoreWriteSettle);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked);
    close_write_pairs("");
    write(TargetTop, AddrTopStatus, DroppedClear);
    write(TargetAll, AddrPartStatus, DroppedClear);

    // search with twiddle writes and a second start during it, after a command with both start and stop
    load_twiddles();
    configure();
    write(TargetTop, AddrCommand, 32'h0000_0103);
    ring.idle(CoreWriteSettle);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked);
    expect_register(TargetTop, AddrCommand, '1, 32'h0);
    start_search(1);
    wait_core(100);
    start(1);
    expect_refused("while running", 1'b1);
    read(TargetTop, AddrTopStatus, status);
    if (!status[3])
      fail("the search stopped after a refused start");
    write(TargetTop, AddrTwiddleAddr, 32'h7);
    check_drop(TargetTop, AddrTwiddleData, 32'h0, 32'h0, 1'b1, "a top twiddle write while running");
    expect_register(TargetTop, AddrTwiddleAddr, 32'hff, 32'h8);
    wait_from_start(MidRound);
    write(TargetAll, AddrTwiddleAddr, 32'h9);
    write(TargetAll, AddrTwiddleData, 32'h0);
    ring.idle(CoreWriteSettle);
    for (int p = 0; p < 4; p++) begin
      expect_register(p, AddrTwiddleAddr, 32'hff, 32'ha);
      expect_register(p, AddrPartStatus, 32'h0000_ff06, 32'h100);
    end
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked | Running | 32'h100);
    $display("a start while running refused, twiddle writes during transforms dropped and counted");
    wait_records(8, 200000.0);
    wait_idle(20000.0);
    expect_dwells(0, 1, "search past the dropped twiddle writes");
  endtask

  task automatic refuse_with_partition_flags();
    write_settings();
    write(TargetTop, AddrTopStatus, CoreReset | Refused);
    write(3, AddrPartStatus, CoreReset);
    start(1);
    expect_refused("with CORE_RESET still set in u_corr0 to u_corr2", 1'b0);
  endtask

  task automatic test_reset_core();
    logic [31:0] prior;
    logic [31:0] status;
    logic [31:0] value;

    load_case("case");
    boot();

    // minimum length at each core cycle of a twiddle transfer, which leaves the twiddles as they were
    for (int k = 0; k < 24; k++) begin
      int target = k % 2 == 0 ? TargetTop : TargetAll;
      int node = target == TargetTop ? TargetTop : (k / 2) % 4;
      logic [7:0] status_address = node == TargetTop ? AddrTopStatus : AddrPartStatus;
      logic [31:0] address;
      write(target, AddrTwiddleAddr, 32'(k));
      write_now(target, AddrTwiddleData, twiddle[k]);
      #(real'(k) * CorePeriod);
      core_rst_n = 1'b0;
      #(120);
      core_rst_n = 1'b1;
      ring.idle(20);
      read(node, status_address, status);
      read(node, AddrTwiddleAddr, address);
      if (status[1] || !status[2])
        fail($sformatf("STATUS of %s is 0x%08h after a core reset %0d core cycles into a transfer",
                       target_name(node), status, k));
      if (!(address[7:0] == 8'(k + 1) && status[15:8] == 0) && !(address[7:0] == 8'(k) && status[15:8] == 1))
        fail($sformatf("TWIDDLE_ADDR %0d with DROPPED %0d after a core reset %0d core cycles into a transfer",
                       address[7:0], status[15:8], k));
      write(target, status_address, DroppedClear);
    end
    $display("core reset of minimum length swept over 24 core cycles of twiddle transfers");

    // mid-round, then a write in the first ring cycle after
    configure();
    start_search(3);
    wait_from_start(MidRound);
    read(TargetTop, AddrTopStatus, prior);
    core_rst_n = 1'b0;
    #(1);
    if (trk_valid)
      fail("trk_valid_o is high right after core_rst_ni fell");
    #(1000);
    @(posedge ring_clk);
    #(1);
    core_rst_n = 1'b1;
    write_now(TargetTop, AddrSeed, 32'h0000_0f0f);
    ring.idle(CoreWriteSettle);
    read(TargetTop, AddrSeed, value);
    read(TargetTop, AddrTopStatus, status);
    if ((value & SeedMask[0]) == 32'h0000_0f0f) begin
      expect_equal("DROPPED after a write accepted right after a core reset", status[15:8], prior[15:8]);
    end else begin
      expect_equal("SEED_X1A after a write dropped right after a core reset", value & SeedMask[0],
                   seed_words[0] & SeedMask[0]);
      expect_equal("DROPPED after a write dropped right after a core reset", status[15:8], prior[15:8] + 8'h1);
    end
    $display("a seed write in the first ring cycle after a core reset was %s",
             (value & SeedMask[0]) == 32'h0000_0f0f ? "accepted" : "dropped");
    write(TargetTop, AddrTopStatus, DroppedClear);
    wait_from_start(RoundEnd);
    expect_no_record("after a core reset in mid-round");
    expect_register(TargetTop, AddrTopStatus, 32'h0000_001c, CoreReset);
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrPartStatus, 32'h0000_0006, CoreReset);
    start(1);
    expect_refused("after a core reset", 1'b0);
    refuse_with_partition_flags();
    $display("core reset in mid-round: no record, flags set, start refused until all are cleared");
    new_search();
    configure();
    search(1, "search after the core resets");

    // offsets of 1 to 8 in the core, then a core reset and only the seed written again, so that
    // every partition searches bin 0 in both rounds and the ring keeps its copies
    for (int i = 0; i < 8; i++)
      if (offsets[i] == 0 && same_bin < 0)
        same_bin = i;
    if (same_bin < 0)
      fail("the case searches no bin 0");
    for (int i = 0; i < 8; i++)
      write(i % 4, i < 4 ? AddrOffset0 : AddrOffset1, 32'(i + 1));
    wait_ring_idle();
    core_rst_n = 1'b0;
    #(120);
    core_rst_n = 1'b1;
    ring.idle(20);
    for (int i = 0; i < 8; i++)
      expect_register(i % 4, i < 4 ? AddrOffset0 : AddrOffset1, 32'h3ff, 32'(i + 1));
    write(TargetTop, AddrTopStatus, CoreReset | Refused);
    write(TargetAll, AddrPartStatus, CoreReset);
    for (int i = 0; i < 5; i++)
      write(TargetTop, AddrSeed + 8'(i), seed_words[i]);
    wait_ring_idle();
    search(1, "offsets left at their core reset value of 0, every record that of bin 0");
    same_bin = -1;
  endtask

  task automatic test_reset_ring();
    load_case("case");
    boot();

    // minimum length at each half ring cycle of a twiddle transfer
    for (int k = 0; k < 16; k++) begin
      int target = k % 2 == 0 ? TargetTop : TargetAll;
      write(target, AddrTwiddleAddr, 32'(k + 64));
      write_now(target, AddrTwiddleData, twiddle[k + 64]);
      #(real'(k) * ring_period / 2.0);
      ring_rst_n = 1'b0;
      #(120);
      ring_rst_n = 1'b1;
      ring.idle(4);
      expect_register(TargetTop, AddrPll, 32'h1ff, 32'h0);
      expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, CoreReset);
      expect_register(k / 2 % 4, AddrPartStatus, 32'h0000_ff06, CoreReset);
      expect_register(target == TargetTop ? TargetTop : k / 2 % 4, AddrTwiddleAddr, 32'hff, 32'h0);
      enable_pll(PllConfig);
    end
    $display("ring reset of minimum length swept over 8 ring cycles of twiddle transfers");

    // mid-round, then a read in the first cycle after the release has passed the synchronizer
    configure();
    start_search(3);
    wait_from_start(MidRound);
    ring_rst_n = 1'b0;
    #(5);
    if (trk_valid)
      fail("trk_valid_o is high right after ring_rst_ni fell");
    expect_clock_stopped("after a ring reset");
    #(600);
    @(posedge ring_clk);
    #(1);
    ring_rst_n = 1'b1;
    ring.idle(2);
    expect_register(3, AddrId, '1, id_value(3));
    expect_register(TargetTop, AddrId, '1, id_value(TargetTop));
    expect_ring_reset_values();
    expect_no_record("while the PLL is off");
    enable_pll(PllConfig);
    wait_core(4000);
    expect_no_record("after a ring reset in mid-round");
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked | CoreReset);
    start(1);
    expect_refused("after a ring reset", 1'b0);
    $display("ring reset in mid-round: no record, reset values, relock, start refused");

    // the first dwell after relock, then pll_cfg changed in the first round of the second
    new_search();
    configure();
    start_search(3);
    wait_records(8, 300000.0);
    wait_from_start(SlotCycles + MidRound);
    write(TargetTop, AddrPll, {23'h0, 1'b1, PllConfig ^ 8'h01});
    ring.idle(4);
    if (trk_valid)
      fail("trk_valid_o is high after the PLL lost lock");
    expect_clock_stopped("after a change of pll_cfg");
    wait_lock();
    wait_core(4000);
    expect_dwells(0, 1, "search after the ring resets");
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked | CoreReset);
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrPartStatus, 32'h0000_ff06, CoreReset);
    start(1);
    expect_refused("after a loss of lock", 1'b0);
    $display("loss of lock in mid-round: no record of the round, flags set, start refused");
    new_search();
    configure();
    search(1, "search after a loss of lock");
  endtask

  task automatic test_reset_sample();
    int delay;

    load_case("case");
    boot();

    // minimum length at each core cycle of two sample transfers in the capture of slot 0, then a
    // longer one that ends just before slot 1 begins
    start_search(0);
    for (int k = 0; k < 12; k++) begin
      wait_from_start(longint'(600 + k * 301));
      sample_rst_n = 1'b0;
      #(75);
      sample_rst_n = 1'b1;
    end
    wait_from_start(SlotCycles - 600);
    sample_rst_n = 1'b0;
    wait_from_start(SlotCycles - 300);
    sample_rst_n = 1'b1;

    // one across the start of slot 2, while the rounds of slot 1 run, and slot 2 would have given its
    // last record before slot 4 begins
    wait_from_start(2 * SlotCycles - 300);
    sample_rst_n = 1'b0;
    wait_from_start(2 * SlotCycles + 300);
    sample_rst_n = 1'b1;
    wait_from_start(4 * SlotCycles);
    if (dwell_pairs[0] != 0 || dwell_pairs[1] != 8'hff || dwell_pairs[2] != 0)
      fail($sformatf("slots 0 to 2 gave 0b%08b, 0b%08b and 0b%08b after sample resets in slot 0 and at slot 2",
                     dwell_pairs[0], dwell_pairs[1], dwell_pairs[2]));
    $display("sample resets in slot 0 and across the start of slot 2: only slot 1 gave records, alignment %0d",
             first_alignment(candidates));

    // all three together at their minimum lengths, at a random time of the next dwell
    delay = int'($urandom_range(12000));
    wait_core(longint'(delay));
    #(real'($urandom_range(80)) / 10.0);
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    #(75);
    sample_rst_n = 1'b1;
    #(45);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring.idle(4);
    expect_ring_reset_values();
    enable_pll(PllConfig);
    wait_core(2000);
    new_search();
    configure();
    search(1, $sformatf("all resets of minimum length together, %0d cycles after slot 4 began", delay));
  endtask

  task automatic test_stall();
    logic [31:0] status;

    load_case("case");
    boot();
    start_search(0);
    while (search_records < 2)
      @(posedge core_clk);
    ready_mode = ReadyLow;
    wait_core(StallCycles);
    ready_mode = ReadyRandom;
    wait_core(3000);
    ready_mode = ReadyHigh;
    while (search_records < 17)
      wait_core(100);
    write(TargetTop, AddrCommand, 32'h2);
    wait_idle(200000.0);
    wait_core(2000);
    if (search_records % 8 != 0)
      fail($sformatf("%0d records after a stop, not whole dwells", search_records));
    for (int slot = 0; slot < slots; slot++)
      if (dwell_pairs[slot] != 0 && dwell_pairs[slot] != 8'hff)
        fail($sformatf("slot %0d is incomplete: 0b%08b", slot, dwell_pairs[slot]));
    if (last_slot < search_records / 8)
      fail($sformatf("no slot was skipped over a stall of %0d cycles, last slot %0d", StallCycles, last_slot));
    $display("stall: %0d records in slots up to %0d, %0d stalled cycles held, skipped slots numbered, stopped",
             search_records, last_slot, track.stalled_cycles);
    search_records = 0;

    write(TargetTop, AddrCommand, 32'h2);
    ring.idle(CoreWriteSettle);
    expect_register(TargetTop, AddrTopStatus, 32'h0000_ff1f, Locked);
    $display("a stop while idle changes nothing");

    // one dwell of extremes, with its second round held back on the link past the end of the round
    load_case("extremes");
    configure();
    start_search(1);
    while (search_records < 4)
      @(posedge core_clk);
    ready_mode = ReadyLow;
    wait_from_start(DwellEnd);
    read(TargetTop, AddrTopStatus, status);
    if (!status[3] || search_records != 4)
      fail($sformatf("STATUS is 0x%08h with %0d records out while the last round is held back", status,
                     search_records));
    ready_mode = ReadyHigh;
    wait_records(8, 100000.0);
    wait_idle(20000.0);
    wait_core(2000);
    expect_dwells(0, 1, "extremes, with a reference window across the week end and its last round held back");
  endtask

  // the ring master sends zeros between packets, and every node must pass them on unchanged, also right
  // after a short read burst addressed to it
  bit judge_gaps = 1'b0;

  always @(posedge ring_clk)
    if (judge_gaps && ring_rst_n && !ring_frame_out && ring_data_out !== 8'h00)
      fail($sformatf("ring_data_o is 0x%02h between packets", ring_data_out));

  task automatic test_ring_gaps();
    logic [7:0] burst [];

    reset_design();
    judge_gaps = 1'b1;
    for (int target = 0; target <= TargetTop; target++)
      for (int length = 2; length <= 5; length++) begin
        burst = new[length];
        burst[0] = {1'b0, 3'(target), 4'h0};
        for (int k = 1; k < length; k++)
          burst[k] = AddrId;
        send_burst(burst);
      end
    ring.idle(16);
    expect_register(TargetTop, AddrId, '1, id_value(TargetTop));
    for (int p = 0; p < 4; p++)
      expect_register(p, AddrId, '1, id_value(p));
    $display("read bursts of 2 to 5 bytes to every node: zeros passed between packets");
  endtask

  // a node samples STATUS for a read as byte 2 moves from its input to its output register, one ring edge
  // after ring_data_i took the byte in the top's node and two more for each node before it. A node sees a core
  // reset within three ring cycles of its assertion, so a core reset that falls three ring cycles and 5 ns before
  // that edge must show the crossing idle.
  task automatic status_after_write(input int node, input bit reset_core, output logic [31:0] status);
    logic [7:0] register = node == TargetTop ? AddrSeed : AddrOffset0;
    logic [7:0] status_address = node == TargetTop ? AddrTopStatus : AddrPartStatus;
    longint unsigned write_ticket;
    longint unsigned ticket;
    longint unsigned last_edge;
    longint unsigned sample_edge;

    write_ticket = ring.post(OpWriteNow, node, register, 32'h0000_0155, '1);
    ticket = ring.post(OpRead, node, status_address, 32'h0, '1);
    if (reset_core) begin
      // the read follows the write after one idle ring cycle
      wait_last_byte(write_ticket, last_edge);
      sample_edge = last_edge + 5 + 2 * (node == TargetTop ? 0 : node + 1);
      pulse_core_reset(ring_edge_time(sample_edge) - 3.0 * ring_period - 5.0);
      if (ring.edge_of(ticket * 16 + 2) + 1 + 2 * (node == TargetTop ? 0 : node + 1) != sample_edge)
        fail($sformatf("the read of STATUS of %s did not follow the write", target_name(node)));
    end
    wait (ring.served >= ticket);
    status = ring.read_value;
    ring.idle(CoreWriteSettle);
  endtask

  task automatic test_reset_busy();
    logic [31:0] status;

    reset_design();
    enable_pll(PllConfig);
    for (int node = 0; node <= TargetTop; node++) begin
      status_after_write(node, 1'b0, status);
      expect_equal($sformatf("BUSY of %s right after a core write", target_name(node)), status[1], 1'b1);
      status_after_write(node, 1'b1, status);
      expect_equal($sformatf("BUSY of %s sampled after a core reset fell", target_name(node)), status[1], 1'b0);
    end
    $display("core reset three ring cycles before each node sampled STATUS behind a core write: BUSY clear in all");
  endtask

  // timed events. The ring clock never stops, so its rising edge n comes at a known time. The core clock is
  // exactly periodic while the PLL stays locked, so later core edges follow from the latest one, whose number and
  // time are read on a falling core edge to stay clear of the counter's update.
  realtime core_rise_time [8];

  always @(posedge core_clk)
    core_rise_time[track.cycle % 8] = $realtime;

  function automatic realtime ring_edge_time(input longint unsigned edge_number);
    return ring_phase + ring_period / 2.0 + real'(edge_number) * ring_period;
  endfunction

  function automatic realtime core_edge_time(input longint unsigned edge_number);
    longint unsigned latest = track.cycle - 1;
    return core_rise_time[latest % 8] + (real'(edge_number) - real'(latest)) * CorePeriod;
  endfunction

  function automatic longint unsigned core_edge_after(input realtime after);
    longint unsigned latest = track.cycle - 1;
    return longint'(real'(latest) + $floor((after - core_rise_time[latest % 8]) / CorePeriod) + 1.0);
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment < $realtime)
      fail($sformatf("a timed event at %0.3f ns was planned too late", moment));
    else
      #(moment - $realtime);
  endtask

  task automatic wait_after_core_edge(input longint unsigned edge_number, input real delay);
    do
      @(negedge core_clk);
    while (track.cycle + 32 < edge_number);
    wait_until(core_edge_time(edge_number) + delay);
  endtask

  // the ring edge at which the top's node took the last byte of a request
  task automatic wait_last_byte(input longint unsigned ticket, output longint unsigned edge_number);
    do
      @(negedge ring_clk);
    while (ring.edge_of(ticket * 16 + 5) == 0);
    edge_number = ring.edge_of(ticket * 16 + 5);
  endtask

  // sends a start and returns the number of the rising core edge after which slot 0 begins. The start leaves the
  // top's node on the third ring edge after the node took its last byte, and the core accepts it three core edges
  // after the first core edge that follows. That is the RTL's latency, since the specification gives the crossing
  // only as about six ring cycles.
  localparam int StartRingEdges = 3;
  localparam int StartCoreEdges = 3;

  task automatic start_counted(input int dwells, output longint unsigned slot_edge);
    longint unsigned ticket;
    longint unsigned last_edge;

    ticket = ring.post(OpWrite, TargetTop, AddrCommand, {16'h0, 8'(dwells), 8'h01}, '1);
    wait_last_byte(ticket, last_edge);
    @(negedge core_clk);
    slot_edge = core_edge_after(ring_edge_time(last_edge + StartRingEdges)) + StartCoreEdges;
    wait (ring.served >= ticket);
    search_start = slot_edge;
  endtask

  // sample resets of the minimum length, released in the middle of each core cycle from ReleaseEarliest to
  // ReleaseLatest cycles before a slot begins, one slot each. The first averaged sample of the new pairing reaches
  // the core 12 to 15 core cycles after the release, and a slot is captured if it begins after that sample and
  // skipped if it begins before it.
  localparam int ReleaseLatest = 5;
  localparam int ReleaseEarliest = 25;
  localparam int FirstSampleEarliest = 12;
  localparam int FirstSampleLatest = 15;

  task automatic test_sample_release();
    int lead [$];
    int place [64];
    longint unsigned slot_edge;
    int swept;
    int captured = 0;
    int lowest = AllAlignments;
    int highest = -1;

    load_case("case");
    boot();
    per_slot_alignment = 1'b1;

    // six core cycles are two sample cycles, so releases of one phase modulo six give one pairing, and each phase
    // runs from the latest release to the earliest, so that the later slots of a phase give its place
    lead.push_back(0);
    for (int phase = 0; phase < 6; phase++)
      for (int cycles = ReleaseLatest + phase; cycles <= ReleaseEarliest; cycles += 6)
        lead.push_back(cycles);
    swept = lead.size() - 1;
    if (case_slots < swept + 1)
      fail($sformatf("the case has %0d slots of records, the sweep needs %0d", case_slots, swept + 1));

    // the sample file restarts a few ring cycles ahead of the start, which puts slot 0 well inside the alignments
    // of the case
    new_search();
    rf_stim_pkg::restart++;
    ring.idle(6);
    start_counted(0, slot_edge);
    for (int slot = 1; slot <= swept; slot++) begin
      wait_after_core_edge(slot_edge + longint'(slot) * SlotCycles - longint'(lead[slot]),
                           CorePeriod / 2.0 + 1.0 - 75.0);
      sample_rst_n = 1'b0;
      #(75);
      sample_rst_n = 1'b1;
    end

    // the last swept slot has begun its rounds one slot later, and a stop then discards only the slot after it
    wait_from_start(longint'(swept + 1) * SlotCycles + 2000);
    write(TargetTop, AddrCommand, 32'h2);
    wait_idle(200000.0);
    wait_core(2000);

    for (int slot = 0; slot <= swept; slot++) begin
      place[slot] = -1;
      if (dwell_pairs[slot] == 8'hff && $countones(slot_alignments[slot]) == 1) begin
        place[slot] = first_alignment(slot_alignments[slot]);
        lowest = place[slot] < lowest ? place[slot] : lowest;
        highest = place[slot] > highest ? place[slot] : highest;
        captured += slot > 0;
      end else if (dwell_pairs[slot] == 8'hff) begin
        fail($sformatf("the records of slot %0d match no one alignment", slot));
      end else if (dwell_pairs[slot] != 0 || slot == 0) begin
        fail($sformatf("slot %0d gave the records 0b%08b", slot, dwell_pairs[slot]));
      end
    end

    // a capture one averaged sample late shows as a place two raw samples after the one of the later slots of
    // its phase, and every place lies on one of the two neighbouring alignments of the two pairings
    for (int slot = 1; slot <= swept; slot++) begin
      if (place[slot] >= 0 && lead[slot] <= FirstSampleEarliest)
        fail($sformatf("slot %0d is captured, but begins %0d core cycles after a release", slot, lead[slot]));
      if (dwell_pairs[slot] == 0 && lead[slot] > FirstSampleLatest)
        fail($sformatf("slot %0d is skipped, but begins %0d core cycles after a release", slot, lead[slot]));
      for (int later = slot + 1; later <= swept && place[slot] >= 0; later++)
        if ((lead[later] - lead[slot]) % 6 == 0 && place[later] >= 0) begin
          if (place[later] != place[slot])
            fail($sformatf("slot %0d, released %0d cycles ahead, lies at alignment %0d, slot %0d of its phase at %0d",
                           slot, lead[slot], place[slot], later, place[later]));
          break;
        end
      $display("sample reset released %0d core cycles before slot %0d: %s", lead[slot], slot,
               place[slot] < 0 ? "skipped" : $sformatf("captured at alignment %0d", place[slot]));
    end
    if (highest - lowest > 1)
      fail($sformatf("the captured slots lie on alignments %0d to %0d, more than the two of the two pairings",
                     lowest, highest));
    $display("sample resets before %0d slots: %0d captured on alignments %0d to %0d, %0d skipped", swept, captured,
             lowest, highest, swept - captured);
    per_slot_alignment = 1'b0;
    search_records = 0;
  endtask

  // sample resets around the last averaged sample of a capture, one slot each, at the core cycles from
  // LastResetEarliest to LastResetLatest of the slot. A sample reset of minimum length in cycle PhaseReset of the
  // slot before, after its capture, fixes the pairing, so that every trial slot has the same place p and the sweep
  // passes once through every core cycle around the arrival of its averaged sample 1,023 in cycle 6,139 + p - 1.
  // Each slot must give either no records or the records of the phase's one alignment, no records for a reset in
  // or before cycle LastDiscarding + p - 1 and the whole capture after it. The place p is read from the first
  // record of a captured slot, which is presented in cycle FirstRecord + p - 1.
  localparam int LastResetEarliest = 6128;
  localparam int LastResetLatest = 6148;
  localparam int PhaseReset = 12000;
  localparam int LastDiscarding = 6137;
  localparam int FirstRecord = 23752;

  task automatic test_capture_reset();
    longint unsigned slot_edge;
    int swept = LastResetLatest - LastResetEarliest + 1;
    int place [64];
    int common = -1;
    int first_captured = -1;
    int last_skipped = -1;
    int wrong = 0;
    longint first_record;
    int sample_place = 0;

    load_case("case");
    boot();
    per_slot_alignment = 1'b1;
    if (case_slots < swept + 1)
      fail($sformatf("the case has %0d slots of records, the sweep needs %0d", case_slots, swept + 1));

    new_search();
    rf_stim_pkg::restart++;
    ring.idle(6);
    start_counted(0, slot_edge);
    for (int slot = 1; slot <= swept; slot++) begin
      wait_after_core_edge(slot_edge + longint'(slot - 1) * SlotCycles + PhaseReset, CorePeriod / 2.0);
      sample_rst_n = 1'b0;
      #(75);
      sample_rst_n = 1'b1;
      wait_after_core_edge(slot_edge + longint'(slot) * SlotCycles + longint'(LastResetEarliest + slot - 1),
                           CorePeriod / 2.0);
      sample_rst_n = 1'b0;
      #(75);
      sample_rst_n = 1'b1;
    end

    // the last swept slot has begun its rounds one slot later, and a stop then discards only the slot after it
    wait_from_start(longint'(swept + 1) * SlotCycles + 2000);
    write(TargetTop, AddrCommand, 32'h2);
    wait_idle(200000.0);
    wait_core(2000);

    for (int slot = 1; slot <= swept; slot++) begin
      int cycle = LastResetEarliest + slot - 1;
      place[slot] = -1;
      if (dwell_pairs[slot] == 8'hff && $countones(slot_alignments[slot]) == 1) begin
        place[slot] = first_alignment(slot_alignments[slot]);
        if (common < 0)
          common = place[slot];
        if (place[slot] != common)
          fail($sformatf("slot %0d, reset in cycle %0d, lies at alignment %0d, the first captured slot at %0d", slot,
                         cycle, place[slot], common));
        if (first_captured < 0)
          first_captured = cycle;

        // a record transfers on the edge that ends the cycle in which it is presented
        first_record = longint'(round_first[slot][0]) - longint'(slot_edge + longint'(slot) * SlotCycles) - 1;
        if (sample_place == 0)
          sample_place = int'(first_record) - FirstRecord + 1;
        if (first_record != FirstRecord + sample_place - 1)
          fail($sformatf("slot %0d presents its first record in cycle %0d, the first captured slot in %0d", slot,
                         first_record, FirstRecord + sample_place - 1));
        $display("sample reset in cycle %0d of slot %0d: captured at alignment %0d", cycle, slot, place[slot]);
      end else if (dwell_pairs[slot] == 0) begin
        last_skipped = cycle;
        $display("sample reset in cycle %0d of slot %0d: no records", cycle, slot);
      end else begin
        wrong++;
        fail($sformatf("sample reset in cycle %0d of slot %0d: records 0b%08b that match no one alignment", cycle,
                       slot, dwell_pairs[slot]));
      end
    end
    if (first_captured < 0 || last_skipped < 0 || last_skipped > first_captured)
      fail($sformatf("no records up to cycle %0d and captured from cycle %0d: the sweep does not straddle the end",
                     last_skipped, first_captured));
    $display("sample resets in cycles %0d to %0d: no records up to cycle %0d, captured from cycle %0d",
             LastResetEarliest, LastResetLatest, last_skipped, first_captured);

    // the end of the capture against the place p that the first records give
    if (sample_place < 1 || sample_place > 6)
      fail($sformatf("the first record gives the place p = %0d, outside 1 to 6", sample_place));
    if (last_skipped != LastDiscarding + sample_place - 1 || first_captured != last_skipped + 1)
      fail($sformatf("at p = %0d a reset in cycle %0d or earlier must discard the capture and a later one keep it",
                     sample_place, LastDiscarding + sample_place - 1));
    $display("place p = %0d: the last reset that discards the capture is in cycle %0d + p - 1", sample_place,
             last_skipped - sample_place + 1);
    $display("%0d slots with records that match no alignment", wrong);
    per_slot_alignment = 1'b0;
    search_records = 0;
  endtask

  // ring copies of the core registers, as the writes of test_reset_writes leave them
  logic [31:0] ring_seed [5];
  logic [9:0] ring_offset [8];
  logic [7:0] ring_twiddle_address [5];
  int core_write_count = 0;

  // a partition's node takes a byte two ring edges after the node before it, and the first one two after the top's
  function automatic int node_delay(input int node);
    return node == TargetTop ? 0 : 2 + 2 * node;
  endfunction

  function automatic logic [7:0] status_address(input int node);
    return node == TargetTop ? AddrTopStatus : AddrPartStatus;
  endfunction

  task automatic clear_flags();
    write(TargetTop, AddrTopStatus, CoreReset | Refused | DroppedClear);
    write(TargetAll, AddrPartStatus, CoreReset | DroppedClear);
  endtask

  task automatic expect_ring_copies(input string when);
    for (int i = 0; i < 5; i++)
      expect_register(TargetTop, AddrSeed + 8'(i), SeedMask[i], ring_seed[i]);
    for (int i = 0; i < 8; i++)
      expect_register(i % 4, i < 4 ? AddrOffset0 : AddrOffset1, 32'h3ff, 32'(ring_offset[i]));
    for (int node = 0; node <= TargetTop; node++)
      expect_register(node, AddrTwiddleAddr, 32'hff, 32'(ring_twiddle_address[node]));
    $display("ring copies of the settings kept %s", when);
  endtask

  // a write is taken, with its ring copy changed and nothing counted, or dropped, with its ring copy kept and one
  // drop counted; after a core reset or a loss of lock every node shows CORE_RESET and no transfer pending
  task automatic expect_taken_or_dropped(input int node, input logic [7:0] address, input logic [31:0] value,
                                         input string what);
    int copy = node == TargetTop ? int'(address - AddrSeed) : node + (address == AddrOffset1 ? 4 : 0);
    logic [31:0] mask = node == TargetTop ? SeedMask[copy] : 32'h3ff;
    logic [31:0] kept = node == TargetTop ? ring_seed[copy] : 32'(ring_offset[copy]);
    logic [31:0] seen;
    logic [31:0] status;
    bit taken;

    read(node, address, seen);
    read(node, status_address(node), status);
    taken = (seen & mask) == (value & mask);
    if (!(taken && status[15:8] == 0) && !((seen & mask) == (kept & mask) && status[15:8] == 1))
      fail($sformatf("%s register 0x%02h is 0x%0h with DROPPED %0d after %s, written 0x%0h over 0x%0h",
                     target_name(node), address, seen & mask, status[15:8], what, value & mask, kept & mask));
    if (taken && node == TargetTop)
      ring_seed[copy] = value;
    else if (taken)
      ring_offset[copy] = value[9:0];
    if (status[1] || !status[2])
      fail($sformatf("STATUS of %s is 0x%08h after %s", target_name(node), status, what));
  endtask

  // a twiddle write is taken, with its address advanced and nothing counted, or dropped, with its address kept and
  // one drop counted. A node that took the write before it saw the reset may have lost it without a count, so the
  // entry is written again in either case, as software must.
  task automatic expect_twiddle_outcome(input int node, input int entry, input string what, inout int outcomes [2]);
    logic [31:0] address;
    logic [31:0] status;

    read(node, AddrTwiddleAddr, address);
    read(node, status_address(node), status);
    if (address[7:0] == 8'(entry + 1) && status[15:8] == 0)
      outcomes[0]++;
    else if (address[7:0] == 8'(entry) && status[15:8] == 1)
      outcomes[1]++;
    else
      fail($sformatf("TWIDDLE_ADDR of %s is %0d with DROPPED %0d after %s, written at %0d",
                     target_name(node), address[7:0], status[15:8], what, entry));
    if (status[1] || !status[2])
      fail($sformatf("STATUS of %s is 0x%08h after %s", target_name(node), status, what));
    write(node, AddrTwiddleAddr, 32'(entry));
    write(node, AddrTwiddleData, twiddle[entry]);
    ring_twiddle_address[node] = 8'(entry + 1);
  endtask

  // a value that differs from every ring copy of the register, so that a write that was taken shows
  function automatic logic [31:0] fresh_value(input logic [7:0] address);
    logic [31:0] value;
    bit same;
    do begin
      value = $urandom();
      same = 1'b0;
      if (address >= AddrSeed)
        same = ((value ^ ring_seed[address - AddrSeed]) & SeedMask[address - AddrSeed]) == 0;
      for (int p = 0; p < 4 && address < AddrSeed; p++)
        same |= value[9:0] == ring_offset[p + (address == AddrOffset1 ? 4 : 0)];
    end while (same);
    return value;
  endfunction

  task automatic pulse_core_reset(input realtime moment);
    wait_until(moment);
    core_rst_n = 1'b0;
    #(120);
    core_rst_n = 1'b1;
  endtask

  // a core write whose decision in a node meets a core reset that falls a number of ring cycles after the node took
  // the packet's last byte, in the middle of a ring cycle
  task automatic core_write_under_reset(input int node, input int cycles, input real part);
    logic [7:0] address = node == TargetTop ? AddrSeed + 8'(core_write_count % 5)
                                            : (core_write_count % 2 == 0 ? AddrOffset0 : AddrOffset1);
    logic [31:0] value = fresh_value(address);
    longint unsigned ticket;
    longint unsigned last_edge;

    core_write_count++;
    ticket = ring.post(OpWrite, node, address, value, '1);
    wait_last_byte(ticket, last_edge);
    pulse_core_reset(ring_edge_time(last_edge + longint'(node_delay(node) + cycles)) + part * ring_period);
    wait (ring.served >= ticket);
    ring.idle(4);
    expect_taken_or_dropped(node, address, value, $sformatf("a core reset %0.2f ring cycles after %s took a write",
                                                            real'(cycles) + part, target_name(node)));
    clear_flags();
  endtask

  // a twiddle write whose word reaches the RAM around a core reset in the middle of a core cycle, counted from the
  // first core edge after the ring edge at which the node sends it to the core, which is the third after the node
  // took the last byte
  localparam int TwiddleSendEdges = 3;

  task automatic twiddle_write_under_reset(input int node, input int cycles, input int entry,
                                           inout int outcomes [2]);
    longint unsigned ticket;
    longint unsigned last_edge;
    longint unsigned first_edge;

    write(node, AddrTwiddleAddr, 32'(entry));
    ticket = ring.post(OpWrite, node, AddrTwiddleData, twiddle[entry], '1);
    wait_last_byte(ticket, last_edge);
    @(negedge core_clk);
    first_edge = core_edge_after(ring_edge_time(last_edge + longint'(node_delay(node) + TwiddleSendEdges)));
    pulse_core_reset(core_edge_time(first_edge + longint'(cycles)) + CorePeriod / 2.0 + 0.7);
    wait (ring.served >= ticket);
    ring.idle(4);
    expect_twiddle_outcome(node, entry, $sformatf("a core reset %0d core cycles into its twiddle write", cycles),
                           outcomes);
    clear_flags();
  endtask

  // a change of pll_cfg unlocks the PLL on the ring edge at which the top's node takes it. Core and twiddle writes
  // to every node just ahead of it meet it in their decisions or their transfers, and idle ring cycles between them
  // move it from one partition to the next. Each partition takes two writes, so its DROPPED counts those of the two
  // that kept their ring copies.
  task automatic writes_under_unlock(input int idle_cycles, input int entry, input logic [7:0] pll_config,
                                     inout int outcomes [2]);
    logic [7:0] seed_address = AddrSeed + 8'(core_write_count % 5);
    logic [7:0] offset_address = core_write_count % 2 == 0 ? AddrOffset0 : AddrOffset1;
    logic [31:0] seed_value = fresh_value(seed_address);
    logic [31:0] offset_value = fresh_value(offset_address);
    string what = $sformatf("a loss of lock %0d idle ring cycles behind the writes", idle_cycles + 1);
    logic [31:0] offset;
    logic [31:0] address;
    logic [31:0] status;
    int copy;
    int kept;

    core_write_count++;
    write(TargetTop, seed_address, seed_value);
    write(TargetAll, offset_address, offset_value);
    write(TargetAll, AddrTwiddleAddr, 32'(entry));
    write(TargetAll, AddrTwiddleData, twiddle[entry]);
    ring.idle(idle_cycles);
    write(TargetTop, AddrPll, {23'h0, 1'b1, pll_config});
    wait_lock();
    expect_taken_or_dropped(TargetTop, seed_address, seed_value, what);

    for (int p = 0; p < 4; p++) begin
      copy = p + (offset_address == AddrOffset1 ? 4 : 0);
      read(p, offset_address, offset);
      read(p, AddrTwiddleAddr, address);
      read(p, AddrPartStatus, status);
      kept = 0;
      if (offset[9:0] == ring_offset[copy])
        kept++;
      else if (offset[9:0] == offset_value[9:0])
        ring_offset[copy] = offset_value[9:0];
      else
        fail($sformatf("u_corr%0d register 0x%02h is 0x%0h after %s, written 0x%0h over 0x%0h", p, offset_address,
                       offset[9:0], what, offset_value[9:0], ring_offset[copy]));
      if (address[7:0] == 8'(entry))
        kept++;
      else if (address[7:0] != 8'(entry + 1))
        fail($sformatf("TWIDDLE_ADDR of u_corr%0d is %0d after %s, written at %0d", p, address[7:0], what, entry));
      outcomes[address[7:0] == 8'(entry) ? 1 : 0]++;
      if (status[15:8] != 8'(kept))
        fail($sformatf("DROPPED of u_corr%0d is %0d after %s, with %0d of its two writes kept", p, status[15:8],
                       what, kept));
      if (status[1] || !status[2])
        fail($sformatf("STATUS of u_corr%0d is 0x%08h after %s", p, status, what));
      write(p, AddrTwiddleAddr, 32'(entry));
      write(p, AddrTwiddleData, twiddle[entry]);
      ring_twiddle_address[p] = 8'(entry + 1);
    end
    clear_flags();
  endtask

  // a ring reset clears pll_en at once, so it drops the lock at any time, where a change of pll_cfg drops it only on
  // a ring edge, and no ring edge falls in the core cycle in which a twiddle write reaches the RAM. The write that
  // the loss of lock meets is written whole or not at all, and the ring reset leaves software no record of which,
  // so the entry is written again after relock.
  task automatic twiddle_write_under_ring_reset(input int node, input int cycles, input int entry);
    longint unsigned ticket;
    longint unsigned last_edge;
    longint unsigned first_edge;

    write(node, AddrTwiddleAddr, 32'(entry));
    ticket = ring.post(OpWrite, node, AddrTwiddleData, twiddle[entry], '1);
    wait_last_byte(ticket, last_edge);
    @(negedge core_clk);
    first_edge = core_edge_after(ring_edge_time(last_edge + longint'(node_delay(node) + TwiddleSendEdges)));
    wait (ring.served >= ticket);
    wait_until(core_edge_time(first_edge + longint'(cycles)) + CorePeriod / 2.0 + 0.7);
    ring_rst_n = 1'b0;
    #(120);
    ring_rst_n = 1'b1;
    ring.idle(4);
    expect_register(TargetTop, AddrPll, 32'h1ff, 32'h0);
    expect_register(node, AddrTwiddleAddr, 32'hff, 32'h0);
    enable_pll(PllConfig);
    write(node, AddrTwiddleAddr, 32'(entry));
    write(node, AddrTwiddleData, twiddle[entry]);
  endtask

  // the sweeps: ring cycles after a node took a core write's last byte, which cover its transfer to the core and
  // the answer, and core cycles after a node sent a twiddle write, which cover its way to the RAM
  localparam int DecideResetLast = 8;
  localparam int TwiddleResetFirst = 0;
  localparam int TwiddleResetLast = 6;
  localparam int UnlockPasses = 4;
  localparam int RingResetFirst = 1;
  localparam int RingResetLast = 4;

  task automatic test_reset_writes();
    int outcomes [2] = '{0, 0};
    int sweep = TwiddleResetLast - TwiddleResetFirst + 1;

    load_case("case");
    boot();
    for (int i = 0; i < 5; i++)
      ring_seed[i] = seed_words[i];
    foreach (ring_offset[i])
      ring_offset[i] = offsets[i];
    foreach (ring_twiddle_address[node])
      ring_twiddle_address[node] = 8'h0;

    // core resets in mid ring cycle around each node's decision
    for (int node = 0; node <= TargetTop; node++)
      for (int cycles = 1; cycles <= DecideResetLast; cycles++)
        core_write_under_reset(node, cycles, cycles % 2 == 0 ? 0.37 : 0.71);
    expect_ring_copies("through core resets around core writes");

    // core resets in mid core cycle around each node's twiddle write, each node on entries of its own
    for (int node = 0; node <= TargetTop; node++)
      for (int cycles = TwiddleResetFirst; cycles <= TwiddleResetLast; cycles++)
        twiddle_write_under_reset(node, cycles, 40 + node * sweep + cycles - TwiddleResetFirst, outcomes);
    $display("twiddle writes under core resets: %0d taken and %0d dropped, each written again", outcomes[0],
             outcomes[1]);
    expect_ring_copies("through core resets around twiddle writes");

    // losses of lock behind core and twiddle writes
    outcomes = '{0, 0};
    for (int k = 0; k < UnlockPasses; k++)
      writes_under_unlock(k, 40 + 5 * sweep + k, k % 2 == 0 ? PllConfig ^ 8'h01 : PllConfig, outcomes);
    $display("twiddle writes to the partitions under losses of lock: %0d taken and %0d dropped", outcomes[0],
             outcomes[1]);
    expect_ring_copies("through losses of lock");

    // losses of lock by ring resets in mid core cycle around each node's twiddle write
    for (int node = 0; node <= TargetTop; node++)
      for (int cycles = RingResetFirst; cycles <= RingResetLast; cycles++)
        twiddle_write_under_ring_reset(node, cycles, 200 + node * 4 + cycles - RingResetFirst);
    $display("ring resets around twiddle writes in every node, each entry written again after relock");

    // every twiddle entry holds its word again, which an acquisition shows
    configure();
    search(1, "search after core resets and losses of lock around core and twiddle writes");
  endtask

  // watchdog
  initial begin
    #(1);
    #(test_name inside {"sample_release", "capture_reset"} ? 4.5ms : 4ms);
    fail($sformatf("watchdog: the run did not end within %0.1f ms", $realtime / 1.0e6));
    $finish;
  end

  // each test in a process of its own, which keeps the simulator's code for one process small
  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%d", wanted_revision));
    error_count = 0;
    check_count = 0;
    new_search();
    $display("test %s", test_name);
    if (!(test_name inside {"workload", "ring", "reset_core", "reset_ring", "reset_sample", "stall", "ring_gaps",
                            "reset_busy", "sample_release", "capture_reset",
                            "reset_writes"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  task automatic finish_run();
    if (search_records != 0)
      fail($sformatf("%0d records left outside a search", search_records));
    $display("%0d checks, %0d ring bytes compared", check_count, ring.bytes_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    #(1);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "reset_sample") begin
      test_reset_sample();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "ring_gaps") begin
      test_ring_gaps();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "reset_busy") begin
      test_reset_busy();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "reset_writes") begin
      test_reset_writes();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "sample_release") begin
      test_sample_release();
      finish_run();
    end
  end

  initial begin
    #(1);
    if (test_name == "capture_reset") begin
      test_capture_reset();
      finish_run();
    end
  end

endmodule

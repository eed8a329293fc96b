module kosrae_fec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_BEATS = 1102;
  localparam int BLOCK_BEATS = 912;
  localparam int CODEWORDS = 551;
  localparam int PAYLOAD_COLUMNS = 228;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_BLOCKS = 25;
  localparam int META_WORDS = 7;
  localparam int MAX_FAILS = 256;
  localparam int FAIL_LIMIT = 20;
  localparam int DETAIL_LIMIT = 8;
  localparam int FLUSH_CYCLES = 300;

  // a frame error reaches the payload port through the input and output registers;
  // beats of a cut block are accepted for this many cycles after the error beat
  localparam int RESTART_CUT_CYCLES = 16;
  // The interface allows no beat of a cut block after E+2. chain_restart counts from the cycle before the
  // error beat, so runs that hold to this bound pass it one more.
  localparam int RESTART_LAST_BEAT = 2;

  // A block starts 20 cycles plus the boundary after codeword 0 of its period's frame has its second beat
  // (interface specification, Payload output), so the bench sees every boundary of a period that sends a
  // block. A boundary lasts at most 139 cycles, which keeps the output inside its period at full rate
  // (specification, Window schedule).
  localparam int BLOCK_START_DELAY = 20;
  localparam int BOUNDARY_LIMIT = 139;

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_FRAMES = 8'h02;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h03;
  localparam logic [7:0] REG_INNER_FAILS = 8'h04;
  localparam logic [7:0] REG_OUTER_FIXES = 8'h05;
  localparam logic [7:0] REG_STALE_DROPS = 8'h06;
  localparam logic [7:0] REG_SCRATCH = 8'h07;
  localparam logic [31:0] ID_VALUE = 32'h4B46_0002;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;

  // counters by address less 2; the first three have event cycles at the ports
  localparam int COUNTERS = 5;
  localparam int FRAME_COUNTER = 0;
  localparam int ERROR_COUNTER = 1;
  localparam int INNER_COUNTER = 2;
  localparam int FIX_COUNTER = 3;
  localparam int STALE_COUNTER = 4;
  localparam int TIMED_COUNTERS = 3;
  localparam string COUNTER_NAME [COUNTERS] = '{"FRAMES", "FRAME_ERRORS", "INNER_FAILS", "OUTER_FIXES", "STALE_DROPS"};

  // event cycles after the transfer of the beat that causes them: a frame's 1,102nd beat, the beat
  // that shows a frame error, and a failed codeword's second beat at 8 test patterns
  localparam int FRAME_EVENT_DELAY = 2;
  localparam int ERROR_EVENT_DELAY = 2;
  localparam int INNER_EVENT_DELAY = 12;

  // how the stream runs read the counters
  localparam int COUNTERS_SAMPLE = 0;
  localparam int COUNTERS_POLL = 1;
  localparam int COUNTERS_DIRECTED = 2;
  localparam int POLL_GAP = 24;
  // cycles ahead of a timed request at which the bench looks at cfg_in_ready
  localparam int TIMED_LEAD = 24;


  localparam int DATA_ANY = 0;
  localparam int DATA_EXACT = 1;
  localparam int DATA_ZERO_OR_EXACT = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BUDGET = 2;

  // what a stream's counters must show where its meta leaves them open
  localparam int OUTER_OPEN = -1;
  localparam int OUTER_IDLE = 0;
  localparam int OUTER_BUSY = 1;
  localparam int OUTER_PEAK = 2;
  localparam logic [31:0] ANY_COUNT = 32'hFFFF_FFFF;

  // frame whose period turns outer decoding on, for streams that start with it off
  localparam int OUTER_ON = -1;
  localparam int OUTER_NEVER = 1000;
  localparam int ENABLE_DELAY = 100;
  // cycles into the frame at which a paused stream clears CONTROL.OUTER_EN. In the queued run this is
  // after the triples of block 4, with decoder 1 one word into its second SRAM and well before group n-1
  // joins, which sets where both decoders resume.
  localparam int PAUSE_DELAY = 470;

  // CONTROL.OUTER_EN written 0 in frame 2 and every fourth frame after, and 1 two frames later, this many
  // cycles into each frame; the toggle case's model decodes only the periods that are on throughout.
  // Keep 250: the overlong boundary of the RTL before its mend shows with writes at 250 cycles, and not
  // at 100, 200 or 550.
  localparam int TOGGLE_FIRST = 2;
  localparam int TOGGLE_EVERY = 4;
  localparam int TOGGLE_OFF = 2;
  localparam int TOGGLE_DELAY = 250;

  // The heavy run must correct at least this many of its 8,508 flipped payload bits, so that it cannot pass
  // with outer decoding dead. The mended RTL corrects 4,953 to 5,727 with writes 100 to 700 cycles into the
  // frame (test cases, Heavy case), and the bound is about half the lowest.
  localparam int HEAVY_MIN_CORRECTED = 2500;

  // the cut run: beats of frame 9 before the restart, with block 3 leaving in period 9 (slot 2), and of
  // frame 8 of the next chain, with block 2 leaving in period 8 (slot 1)
  localparam int CUT_FIRST_BEATS = 400;
  localparam int CUT_SECOND_BEATS = 600;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         llr_valid = 1'b0;
  logic         llr_sof = 1'b0;
  logic [255:0] llr_data = '0;
  logic         pay_valid;
  logic         pay_sof;
  logic [63:0]  pay_data;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic         cfg_in_sop = 1'b0;
  logic         cfg_in_last = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  logic         cfg_out_sop;
  logic         cfg_out_last;
  logic [31:0]  cfg_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kosrae_fec dut (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_sof(llr_sof),
    .llr_data(llr_data),
    .pay_valid(pay_valid),
    .pay_sof(pay_sof),
    .pay_data(pay_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_sop(cfg_in_sop),
    .cfg_in_last(cfg_in_last),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_sop(cfg_out_sop),
    .cfg_out_last(cfg_out_last),
    .cfg_out_data(cfg_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock and cycle count
  real period_ns = 0.889;
  int  cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // the design's assertions are armed at the fourth edge with rst_n low, once its two reset registers
  // have passed the reset on, since until then the state is whatever power-up left
  int unsigned reset_low_edges = 0;

  initial $assertoff(0, dut);

  always @(posedge clk) begin
    if (!rst_n && reset_low_edges < 4) begin
      reset_low_edges <= reset_low_edges + 1;
      if (reset_low_edges == 3) $asserton(0, dut);
    end
  end

  // failures
  int failures = 0;

  // the longest boundary of the run and where it was seen
  int    run_longest_boundary = -1;
  int    run_longest_period = 0;
  string run_longest_test = "";
  string test_name = "";

  task automatic fail(input string message);
    failures++;
    if (failures <= FAIL_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures == FAIL_LIMIT) begin
      $display("BENCH FAIL stopping after %0d failures", FAIL_LIMIT);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (reset_low_edges < 4) fail("the design's assertions were never armed: no reset of four cycles");
    if (run_longest_boundary < 0) $display("longest boundary not measured: no block was sent");
    else $display("longest boundary %0d cycles (period %0d of test %s)", run_longest_boundary, run_longest_period,
                  run_longest_test);
    $display("%0d cycles", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // watchdog
  int watchdog_cycles = 60000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: the test did not end by cycle %0d", watchdog_cycles);
      $finish;
    end
  end

  // random sources, one per use so that each sequence stands alone
  int unsigned seed = 0;
  int unsigned gap_state;
  int unsigned junk_state;
  int unsigned ready_state;

  task automatic seed_sources();
    gap_state = 32'h0BAD_5EED ^ seed;
    junk_state = 32'h1357_9BDF ^ (seed << 7);
    ready_state = 32'h2468_ACE1 ^ (seed << 3);
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [255:0] junk_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = next_random(junk_state);
    return value;
  endfunction

  // test cases from the reference model, two slots
  logic [256:0] llr_first [MAX_FRAMES * FRAME_BEATS];
  logic [256:0] llr_second [MAX_FRAMES * FRAME_BEATS];
  logic [63:0]  pay_first [MAX_BLOCKS * BLOCK_BEATS];
  logic [63:0]  pay_second [MAX_BLOCKS * BLOCK_BEATS];
  logic [31:0]  meta_first [META_WORDS];
  logic [31:0]  meta_second [META_WORDS];
  string        case_name [2];
  // payload bits of slot 0 that were flipped before the inner encoder, where the case gives them
  logic [63:0]  pay_flips [MAX_BLOCKS * BLOCK_BEATS];
  bit           flips_known = 1'b0;
  // failed codewords by 551 times the frame plus the codeword
  bit           failed_first [int];
  bit           failed_second [int];

  function automatic logic [256:0] llr_line(int slot, int index);
    return slot == 0 ? llr_first[index] : llr_second[index];
  endfunction

  function automatic logic [63:0] pay_line(int slot, int index);
    return slot == 0 ? pay_first[index] : pay_second[index];
  endfunction

  function automatic logic [31:0] meta_word(int slot, int index);
    return slot == 0 ? meta_first[index] : meta_second[index];
  endfunction

  function automatic bit codeword_failed(int slot, int index);
    return slot == 0 ? failed_first.exists(index) : failed_second.exists(index);
  endfunction

  function automatic int count_lines(input string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 1) count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    string base;
    int frames;
    int blocks;
    logic [256:0] line;

    // +cases=DIR reads the files from a folder other than the checkout's own
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    base = {folder, "/", name};
    case_name[slot] = name;
    // missing lines show as wrong frame starts
    if (slot == 0) begin
      foreach (llr_first[i]) llr_first[i] = '1;
      foreach (pay_first[i]) pay_first[i] = '0;
      foreach (meta_first[i]) meta_first[i] = '0;
      $readmemh({base, ".meta.hex"}, meta_first);
      $readmemh({base, ".llr.hex"}, llr_first);
      $readmemh({base, ".pay.hex"}, pay_first);
    end else begin
      foreach (llr_second[i]) llr_second[i] = '1;
      foreach (pay_second[i]) pay_second[i] = '0;
      foreach (meta_second[i]) meta_second[i] = '0;
      $readmemh({base, ".meta.hex"}, meta_second);
      $readmemh({base, ".llr.hex"}, llr_second);
      $readmemh({base, ".pay.hex"}, pay_second);
    end

    // the files must be whole and framed as the model writes them
    if (count_lines({base, ".meta.hex"}) != META_WORDS) begin
      fail($sformatf("case %s: meta file does not hold %0d words", name, META_WORDS));
      finish_run();
    end
    frames = meta_word(slot, 0);
    blocks = meta_word(slot, 1);
    if (frames < 8 || frames > MAX_FRAMES || blocks != frames - 7) begin
      fail($sformatf("case %s: meta gives %0d frames and %0d blocks", name, frames, blocks));
      finish_run();
    end
    for (int b = 0; b < frames * FRAME_BEATS; b++) begin
      line = llr_line(slot, b);
      if ($isunknown(line) || line[256] != (b % FRAME_BEATS == 0)) begin
        fail($sformatf("case %s: llr line %0d is missing or has a wrong frame start", name, b));
        finish_run();
      end
    end
    if (count_lines({base, ".pay.hex"}) != blocks * BLOCK_BEATS) begin
      fail($sformatf("case %s: payload file does not hold %0d blocks", name, blocks));
      finish_run();
    end

    // the codewords behind meta word 2
    if (slot == 0) failed_first.delete();
    else failed_second.delete();
    if (meta_word(slot, 2) != 0) begin
      logic [31:0] fails [MAX_FAILS];
      if (meta_word(slot, 2) > MAX_FAILS || count_lines({base, ".fails.hex"}) != meta_word(slot, 2)) begin
        fail($sformatf("case %s: fails file does not hold %0d codewords", name, meta_word(slot, 2)));
        finish_run();
      end
      foreach (fails[i]) fails[i] = '1;
      $readmemh({base, ".fails.hex"}, fails);
      for (int i = 0; i < meta_word(slot, 2); i++) begin
        if ($isunknown(fails[i]) || fails[i] >= frames * CODEWORDS || codeword_failed(slot, fails[i])) begin
          fail($sformatf("case %s: fails line %0d is missing, out of range or repeated", name, i));
          finish_run();
        end
        if (slot == 0) failed_first[fails[i]] = 1'b1;
        else failed_second[fails[i]] = 1'b1;
      end
    end
    $display("case %s: %0d frames, %0d blocks, %0d inner fails at %0d test patterns, %0d pre-FEC bit errors",
             name, frames, blocks, meta_word(slot, 2), meta_word(slot, 3), meta_word(slot, 4));
  endtask

  // the flipped bits of a case in slot 0, as a mask over its payload file
  task automatic load_flips(input string name, input int blocks);
    string folder;
    string path;
    int total;

    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    path = {folder, "/", name, ".flips.hex"};
    foreach (pay_flips[i]) pay_flips[i] = 'x;
    $readmemh(path, pay_flips);
    if (count_lines(path) != blocks * BLOCK_BEATS) begin
      fail($sformatf("case %s: flips file does not hold %0d blocks", name, blocks));
      finish_run();
    end
    total = 0;
    for (int i = 0; i < blocks * BLOCK_BEATS; i++) begin
      if ($isunknown(pay_flips[i])) begin
        fail($sformatf("case %s: flips line %0d is not a 64-bit mask", name, i));
        finish_run();
      end
      total += $countones(pay_flips[i]);
    end
    if (total == 0) begin
      fail($sformatf("case %s: flips file names no payload bit", name));
      finish_run();
    end
    flips_known = 1'b1;
    $display("case %s: %0d payload bits flipped before the inner encoder may leave either way", name, total);
  endtask

  // reset history and port state as the interface gives it
  logic       checks_on = 1'b0;
  logic [2:0] reset_history = 3'b000;
  logic [5:0] reset_recent = 6'b000000;
  wire        ports_open_expected = &reset_history;
  wire        reset_nearby = !(&{reset_recent, rst_n});

  // the port checks start one edge after rst_n is first sampled low: the ports are undefined
  // before that edge, and disable iff reads checks_on after the edge's own update
  logic reset_sampled = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
    reset_recent <= {reset_recent[4:0], rst_n};
    if (!rst_n) reset_sampled <= 1'b1;
    checks_on <= reset_sampled;
  end

  // port protocol
  assert property (@(posedge clk) disable iff (!checks_on)
    !ports_open_expected |-> !pay_valid)
    else fail("pay_valid is 1 while the ports are closed by reset");

  assert property (@(posedge clk) disable iff (!checks_on)
    !ports_open_expected |-> !cfg_in_ready)
    else fail("cfg_in_ready is 1 while the ports are closed by reset");

  assert property (@(posedge clk) disable iff (!checks_on)
    !ports_open_expected |-> !cfg_out_valid)
    else fail("cfg_out_valid is 1 while the ports are closed by reset");

  assert property (@(posedge clk) disable iff (!checks_on)
    $rose(ports_open_expected) |-> cfg_in_ready)
    else fail("cfg_in_ready is 0 in the first open cycle after reset");

  assert property (@(posedge clk) disable iff (!checks_on)
    pay_sof |-> pay_valid)
    else fail("pay_sof without pay_valid");

  assert property (@(posedge clk) disable iff (!checks_on)
    cfg_out_valid |=> !cfg_out_valid)
    else fail("cfg_out_valid in two consecutive cycles");

  assert property (@(posedge clk) disable iff (!checks_on || reset_nearby)
    $past(cfg_out_valid && !cfg_out_ready, 2) |-> cfg_out_valid
      && cfg_out_data == $past(cfg_out_data, 2)
      && cfg_out_sop == $past(cfg_out_sop, 2)
      && cfg_out_last == $past(cfg_out_last, 2))
    else fail("a response word not taken is not offered again unchanged two cycles later");

  assert property (@(posedge clk) disable iff (!checks_on)
    !scan_en |-> scan_out == '0)
    else fail("scan_out is not 0 while scan_en is 0");

  // chain and payload tracking
  int  chain_slot = 0;
  int  chain_frames = 0;
  int  chain_blocks = 0;
  int  frame_start_cycle [MAX_FRAMES];
  int  frame_second_cycle [MAX_FRAMES];
  int  next_block = 1;
  int  blocks_done = 0;
  int  block_sof_cycle [MAX_BLOCKS + 1];
  int  block_end_cycle [MAX_BLOCKS + 1];
  bit  framing_only = 1'b0;
  bit  block_open = 1'b0;
  bit  block_expected = 1'b0;
  int  block_slot = 0;
  int  block_number = 0;
  int  block_beat = 0;
  int  block_bit_errors = 0;
  int  block_flipped = 0;
  int  block_residual = 0;
  int  flipped_total = 0;
  int  residual_total = 0;
  int  flipped_blocks = 0;
  int  blocks_corrected = 0;
  bit  cut_pending = 1'b0;
  int  cut_deadline = 0;
  int  payload_bit_errors = 0;
  int  detail_count = 0;

  // boundaries seen at the payload port in this test
  int  longest_boundary = -1;
  int  longest_period = 0;

  task automatic chain_restart(input int slot, input int blocks, input int cut_cycles);
    chain_slot = slot;
    chain_frames = 0;
    chain_blocks = blocks;
    next_block = 1;
    blocks_done = 0;
    if (block_open) begin
      cut_pending = 1'b1;
      cut_deadline = cycle + cut_cycles;
    end
  endtask

  task automatic check_boundary(input int period, input int length);
    if (length > BOUNDARY_LIMIT) begin
      fail($sformatf("boundary of period %0d lasts %0d cycles, over the limit of %0d", period, length, BOUNDARY_LIMIT));
    end
    if (length > longest_boundary) begin
      longest_boundary = length;
      longest_period = period;
    end
    if (length > run_longest_boundary) begin
      run_longest_boundary = length;
      run_longest_period = period;
      run_longest_test = test_name;
    end
  endtask

  task automatic start_block();
    block_open = 1'b1;
    block_slot = chain_slot;
    block_number = next_block;
    block_beat = 0;
    block_bit_errors = 0;
    block_flipped = 0;
    block_residual = 0;
    block_expected = next_block <= chain_blocks;
    if (!block_expected) begin
      fail($sformatf("pay_sof of block %0d, but the %s chain gives %0d blocks", next_block,
                     case_name[chain_slot], chain_blocks));
    end else begin
      block_sof_cycle[next_block] = cycle;
      if (chain_frames < next_block + 7 || cycle <= frame_start_cycle[next_block + 6]) begin
        fail($sformatf("block %0d starts before the first beat of frame %0d, whose period sends it",
                       next_block, next_block + 6));
      end else if (chain_frames >= next_block + 8 && cycle >= frame_start_cycle[next_block + 7]) begin
        fail($sformatf("block %0d starts %0d cycles after frame %0d began, past its period", next_block,
                       cycle - frame_start_cycle[next_block + 7], next_block + 7));
      end else begin
        $display("block %0d: pay_sof in cycle %0d, %0d cycles after the first beat of frame %0d",
                 next_block, cycle, cycle - frame_start_cycle[next_block + 6], next_block + 6);
        check_boundary(next_block + 6, cycle - frame_second_cycle[next_block + 6] - BLOCK_START_DELAY);
      end
    end
    next_block++;
  endtask

  task automatic check_beat();
    logic [63:0] expected;
    logic [63:0] difference;
    logic [63:0] flipped;
    int bit_index;

    // an unknown bit would compare as neither right nor wrong
    if (block_expected && $isunknown(pay_data)) begin
      fail($sformatf("block %0d beat %0d pay_data is unknown (%h)", block_number, block_beat, pay_data));
    end

    if (block_expected && !framing_only) begin
      expected = pay_line(block_slot, (block_number - 1) * BLOCK_BEATS + block_beat);
      flipped = flips_known && block_slot == 0 ? pay_flips[(block_number - 1) * BLOCK_BEATS + block_beat] : '0;
      block_flipped += $countones(flipped);
      block_residual += $countones((pay_data ^ expected) & flipped);
      difference = (pay_data ^ expected) & ~flipped;
      if (difference != '0) begin
        payload_bit_errors += $countones(difference);
        block_bit_errors += $countones(difference);
        for (int i = 0; i < 64; i++) begin
          if (difference[i] && detail_count < DETAIL_LIMIT) begin
            detail_count++;
            bit_index = 64 * block_beat + i;
            fail($sformatf("block %0d beat %0d pay_data[%0d] is %0d, expected %0d (payload bit %0d, row %0d, column %0d%s)",
                           block_number, block_beat, i, pay_data[i], expected[i], bit_index,
                           bit_index / PAYLOAD_COLUMNS, bit_index % PAYLOAD_COLUMNS,
                           flips_known ? ", a bit sent right that was changed" : ""));
          end
        end
      end
    end else if (block_expected) begin
      payload_bit_errors += $countones(pay_data ^ pay_line(block_slot, (block_number - 1) * BLOCK_BEATS + block_beat));
    end

    block_beat++;
    if (block_beat == BLOCK_BEATS) begin
      block_open = 1'b0;
      if (block_expected) begin
        block_end_cycle[block_number] = cycle;
        if (chain_frames >= block_number + 8 && cycle >= frame_start_cycle[block_number + 7]) begin
          fail($sformatf("block %0d ends %0d cycles after frame %0d began, past its period", block_number,
                         cycle - frame_start_cycle[block_number + 7], block_number + 7));
        end
      end
      if (block_expected && block_slot == chain_slot && !cut_pending) blocks_done++;
      if (block_bit_errors != 0) begin
        fail($sformatf("block %0d has %0d wrong payload bits", block_number, block_bit_errors));
      end
      if (block_expected && flips_known) begin
        $display("block %0d: %0d of %0d flipped payload bits left uncorrected", block_number, block_residual,
                 block_flipped);
        flipped_total += block_flipped;
        residual_total += block_residual;
        flipped_blocks++;
        if (block_residual < block_flipped) blocks_corrected++;
      end
    end
  endtask

  // after a framing fault, beats up to the next pay_sof are counted rather than reported one by one
  int stray_beats = 0;

  always @(negedge clk) begin
    if (checks_on && pay_valid) begin
      if (pay_sof) begin
        if (block_open && !cut_pending) begin
          fail($sformatf("pay_sof after %0d beats of block %0d", block_beat, block_number));
        end
        if (stray_beats > 1) fail($sformatf("%0d beats without pay_sof before this pay_sof", stray_beats));
        stray_beats = 0;
        cut_pending = 1'b0;
        start_block();
        check_beat();
      end else if (!block_open) begin
        if (stray_beats == 0) fail("payload beat without pay_sof outside a block");
        stray_beats++;
      end else if (cut_pending && cycle > cut_deadline) begin
        fail($sformatf("block %0d goes on at beat %0d without pay_sof after the restart", block_number,
                       block_beat));
        block_open = 1'b0;
        stray_beats = 1;
      end else begin
        check_beat();
      end
    end
  end

  // llr input
  int gap_permille = 0;

  // case and line of the beat on llr_data; slot -1 for junk
  int beat_slot = -1;
  int beat_line = 0;
  int last_beat_cycle = 0;
  int last_beat_line = 0;
  int stream_hold = 0;
  bit second_pending = 1'b0;

  task automatic drive_junk(input logic valid, input logic allow_sof);
    llr_valid = valid;
    llr_sof = allow_sof ? next_random(junk_state) % 2 == 1 : 1'b0;
    llr_data = junk_data();
    beat_slot = -1;
  endtask

  task automatic put_beat(input int slot, input int index, input bit chain_frame);
    logic [256:0] line;
    line = llr_line(slot, index);
    llr_valid = 1'b1;
    llr_sof = line[256];
    llr_data = line[255:0];
    beat_slot = slot;
    beat_line = index;
    last_beat_cycle = cycle;
    last_beat_line = index;
    if (chain_frame) begin
      frame_start_cycle[chain_frames] = cycle;
      chain_frames++;
    end else if (second_pending) begin
      frame_second_cycle[chain_frames - 1] = cycle;
    end
    second_pending = chain_frame;
  endtask

  task automatic drive_beat(input int slot, input int index, input bit chain_frame);
    while (stream_hold > 0) begin
      @(negedge clk);
      drive_junk(1'b0, 1'b1);
      stream_hold--;
    end
    while (gap_permille > 0 && next_random(gap_state) % 1000 < gap_permille) begin
      @(negedge clk);
      drive_junk(1'b0, 1'b1);
    end
    @(negedge clk);
    put_beat(slot, index, chain_frame);
  endtask

  task automatic send_beats(input int slot, input int frame, input int first, input int last);
    for (int b = first; b < last; b++) begin
      drive_beat(slot, frame * FRAME_BEATS + b, b == 0);
    end
  endtask

  task automatic send_frames(input int slot, input int first, input int count);
    for (int f = first; f < first + count; f++) send_beats(slot, f, 0, FRAME_BEATS);
  endtask

  task automatic stop_input();
    @(negedge clk);
    drive_junk(1'b0, 1'b1);
  endtask

  // counter events as the ports give them, from the beats that the design takes
  int event_cycles [TIMED_COUNTERS][$];
  bit inner_events_known = 1'b1;
  bit framer_open = 1'b0;
  int framer_beats = 0;

  // whether a restart drops codewords still in the inner decoder is left open, so their fails are not
  // counted on
  task automatic frame_error();
    int inner_count;
    event_cycles[ERROR_COUNTER].push_back(cycle + ERROR_EVENT_DELAY);
    inner_count = event_cycles[INNER_COUNTER].size();
    if (inner_count != 0 && event_cycles[INNER_COUNTER][inner_count - 1] > cycle) inner_events_known = 1'b0;
  endtask

  task automatic count_beat(input logic sof, input int slot, input int index);
    if (sof) begin
      if (framer_open && framer_beats < FRAME_BEATS) frame_error();
      framer_open = 1'b1;
      framer_beats = 0;
    end else if (!framer_open) begin
      return;
    end else if (framer_beats == FRAME_BEATS) begin
      frame_error();
      framer_open = 1'b0;
      return;
    end
    framer_beats++;
    if (slot < 0 || index % FRAME_BEATS != framer_beats - 1) inner_events_known = 1'b0;

    // a codeword is complete with its second beat
    if (framer_beats % 2 == 0 && slot >= 0 && codeword_failed(slot, index / FRAME_BEATS * CODEWORDS + framer_beats / 2 - 1)) begin
      event_cycles[INNER_COUNTER].push_back(cycle + INNER_EVENT_DELAY);
    end
    if (framer_beats == FRAME_BEATS) event_cycles[FRAME_COUNTER].push_back(cycle + FRAME_EVENT_DELAY);
  endtask

  // cycle still holds the number of the cycle that this edge ends
  always @(posedge clk) begin
    if (!ports_open_expected) begin
      for (int i = 0; i < TIMED_COUNTERS; i++) event_cycles[i].delete();
      inner_events_known = 1'b1;
      framer_open = 1'b0;
    end else if (llr_valid) begin
      count_beat(llr_sof, beat_slot, beat_line);
    end
  end

  function automatic int count_events(int counter, int first, int last);
    int count;
    count = 0;
    for (int i = 0; i < event_cycles[counter].size(); i++) begin
      if (event_cycles[counter][i] >= first && event_cycles[counter][i] <= last) count++;
    end
    return count;
  endfunction

  function automatic bit events_known(int counter);
    return counter < TIMED_COUNTERS && (counter != INNER_COUNTER || inner_events_known);
  endfunction

  // configuration link: request side
  bit request_open = 1'b0;
  bit request_pending = 1'b0;
  bit awaiting_offer = 1'b0;
  int request_end_cycle = 0;
  int last_transfer_cycle = 0;

  task automatic cfg_word(input logic sop, input logic last, input logic [31:0] data);
    @(negedge clk);
    cfg_word_now(sop, last, data);
  endtask

  task automatic cfg_word_now(input logic sop, input logic last, input logic [31:0] data);
    cfg_in_valid = 1'b1;
    cfg_in_sop = sop;
    cfg_in_last = last;
    cfg_in_data = data;
    while (!cfg_in_ready) @(negedge clk);

    // the parser as the interface gives it
    last_transfer_cycle = cycle;
    if (sop) request_open = 1'b1;
    if (last && request_open) begin
      request_open = 1'b0;
      request_pending = 1'b1;
      awaiting_offer = 1'b1;
      request_end_cycle = cycle;
    end
  endtask

  task automatic cfg_release();
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_sop = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = next_random(junk_state);
  endtask

  // configuration link: responses
  typedef struct {
    logic [31:0] header;
    bit          has_data;
    int          data_rule;
    logic [31:0] data;
    string       what;
    bit          writes;
    int          execute;
  } response_t;

  response_t   expected_responses [$];
  logic [31:0] packet_words [$];
  bit          packet_open = 1'b0;
  logic [31:0] response_data = '0;
  int          ready_mode = READY_ALWAYS;
  int          ready_budget = 0;
  int          response_done_cycle = -10;
  bit          ready_returned = 1'b1;

  function automatic logic [31:0] response_header(logic [7:0] opcode, logic malformed, logic unmapped,
                                                  logic [7:0] address);
    return {8'h80 | opcode, 14'd0, malformed, unmapped, address};
  endfunction

  // called once the request's last word is transferred
  task automatic expect_response(input logic [31:0] header, input bit has_data, input int data_rule,
                                 input logic [31:0] data, input string what, input bit writes = 1'b0);
    response_t response;
    response.header = header;
    response.has_data = has_data;
    response.data_rule = data_rule;
    response.data = data;
    response.what = what;
    response.writes = writes;
    response.execute = request_end_cycle + 1;
    expected_responses.push_back(response);
  endtask

  // Counters since the last reset: the sum of the values read, the events lost to clearing writes,
  // and the first event cycle that the present value holds. A read returns the events up to the
  // cycle before it executes and leaves the event of its own cycle in the counter, while a clearing
  // write drops that event.
  logic [31:0] read_total [COUNTERS];
  int          lost_events [COUNTERS];
  bit          total_known [COUNTERS];
  int          value_since [COUNTERS];
  int          counter_reads [COUNTERS];
  int          read_hits [COUNTERS];
  int          write_hits [COUNTERS];

  task automatic clear_accounts();
    for (int i = 0; i < COUNTERS; i++) begin
      read_total[i] = '0;
      lost_events[i] = 0;
      total_known[i] = 1'b1;
      value_since[i] = 0;
    end
  endtask

  task automatic counter_read(input int counter, input logic [31:0] value, input int execute, input string what);
    int expected;
    if (events_known(counter)) begin
      expected = count_events(counter, value_since[counter], execute - 1);
      if (value != expected) begin
        fail($sformatf("%s: %s read %0d in cycle %0d, but %0d events fell in cycles %0d to %0d", what,
                       COUNTER_NAME[counter], value, execute, expected, value_since[counter], execute - 1));
      end
      if (count_events(counter, execute, execute) != 0) read_hits[counter]++;
    end else if (value > 2 * (execute - value_since[counter])) begin
      // the two component decoders give at most two results a cycle
      fail($sformatf("%s: %s read %0d in cycle %0d, only %0d cycles after the previous read executed", what,
                     COUNTER_NAME[counter], value, execute, execute - value_since[counter]));
    end
    value_since[counter] = execute;
    read_total[counter] += value;
    counter_reads[counter]++;
  endtask

  task automatic counter_cleared(input int counter, input int execute);
    if (events_known(counter)) begin
      lost_events[counter] += count_events(counter, value_since[counter], execute);
      if (count_events(counter, execute, execute) != 0) write_hits[counter]++;
    end else begin
      total_known[counter] = 1'b0;
    end
    value_since[counter] = execute + 1;
  endtask

  function automatic int counter_total(int counter);
    return int'(read_total[counter]) + lost_events[counter];
  endfunction

  task automatic check_packet();
    response_t response;
    if (expected_responses.size() == 0) begin
      fail($sformatf("unexpected response packet, header %08h, %0d words", packet_words[0], packet_words.size()));
      return;
    end
    response = expected_responses.pop_front();
    if (packet_words[0] !== response.header) begin
      fail($sformatf("%s: response header %08h, expected %08h", response.what, packet_words[0], response.header));
    end
    if (packet_words.size() != (response.has_data ? 2 : 1)) begin
      fail($sformatf("%s: response of %0d words, expected %0d", response.what, packet_words.size(),
                     response.has_data ? 2 : 1));
    end else if (response.has_data) begin
      response_data = packet_words[1];
      if (response.data_rule == DATA_EXACT && packet_words[1] !== response.data) begin
        fail($sformatf("%s: read data %08h, expected %08h", response.what, packet_words[1], response.data));
      end
      if (response.data_rule == DATA_ZERO_OR_EXACT && packet_words[1] !== response.data && packet_words[1] !== '0) begin
        fail($sformatf("%s: read data %08h, expected %08h or 0", response.what, packet_words[1], response.data));
      end
    end

    // a read of a mapped counter returns its value and clears it, extra words or not
    if (response.header[7:0] >= REG_FRAMES && response.header[7:0] <= REG_STALE_DROPS) begin
      if (response.header[31:24] == (8'h80 | OP_READ) && !response.header[8] && packet_words.size() == 2) begin
        counter_read(response.header[7:0] - REG_FRAMES, packet_words[1], response.execute, response.what);
      end
      if (response.writes) counter_cleared(response.header[7:0] - REG_FRAMES, response.execute);
    end
  endtask

  task automatic take_response_word();
    if (cfg_out_sop) begin
      if (packet_open) fail("cfg_out_sop inside a response packet");
      packet_words.delete();
      packet_open = 1'b1;
    end else if (!packet_open) begin
      fail($sformatf("response word %08h without cfg_out_sop outside a packet", cfg_out_data));
      return;
    end
    packet_words.push_back(cfg_out_data);
    if (cfg_out_last) begin
      packet_open = 1'b0;
      check_packet();
      request_pending = 1'b0;
      response_done_cycle = cycle;
      ready_returned = 1'b0;
    end else if (packet_words.size() >= 2) begin
      fail("response packet longer than two words");
    end
  endtask

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: cfg_out_ready = 1'b1;
      READY_RANDOM: cfg_out_ready = next_random(ready_state) % 100 < 45;
      default: cfg_out_ready = ready_budget > 0;
    endcase

    if (checks_on && !ports_open_expected) begin
      // a reset drops what is in flight on both sides
      expected_responses.delete();
      packet_open = 1'b0;
      request_open = 1'b0;
      request_pending = 1'b0;
      awaiting_offer = 1'b0;
      ready_returned = 1'b1;
      clear_accounts();
    end else if (checks_on) begin
      if (request_pending && cycle > request_end_cycle && cfg_in_ready) begin
        fail($sformatf("cfg_in_ready is 1 in cycle T+%0d while the response is pending",
                       cycle - request_end_cycle));
      end
      if (awaiting_offer && cycle == request_end_cycle + 2) begin
        awaiting_offer = 1'b0;
        if (!(cfg_out_valid && cfg_out_sop)) fail("no response word offered in cycle T+2 after the request");
      end
      if (cfg_out_valid && cfg_out_ready) begin
        if (ready_mode == READY_BUDGET) ready_budget--;
        take_response_word();
      end
      if (!ready_returned && cycle > response_done_cycle) begin
        if (cfg_in_ready) ready_returned = 1'b1;
        else if (cycle >= response_done_cycle + 2) begin
          fail("cfg_in_ready still 0 two cycles after the response's last word was taken");
          ready_returned = 1'b1;
        end
      end
    end
  end

  task automatic wait_responses();
    int limit;
    limit = cycle + 400;
    while ((expected_responses.size() != 0 || request_pending) && cycle < limit) @(negedge clk);
    if (expected_responses.size() != 0 || request_pending) begin
      fail("configuration response missing");
      expected_responses.delete();
      request_pending = 1'b0;
    end
  endtask

  // register access
  task automatic queue_read(input logic [7:0] address, input int data_rule, input logic [31:0] value,
                            input string what);
    cfg_word(1'b1, 1'b1, {OP_READ, 16'h0000, address});
    expect_response(response_header(OP_READ, 1'b0, address > REG_SCRATCH, address), 1'b1,
                    address > REG_SCRATCH ? DATA_EXACT : data_rule,
                    address > REG_SCRATCH ? 32'd0 : value, what);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value, input string what);
    queue_read(address, DATA_EXACT, value, what);
    cfg_release();
    wait_responses();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    queue_read(address, DATA_ANY, '0, $sformatf("read of register %02h", address));
    cfg_release();
    wait_responses();
    value = response_data;
  endtask

  task automatic queue_write(input logic [7:0] address, input logic [31:0] value, input string what);
    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, address});
    cfg_word(1'b0, 1'b1, value);
    expect_response(response_header(OP_WRITE, 1'b0, address == REG_ID || address > REG_SCRATCH, address),
                    1'b0, DATA_ANY, '0, what, address != REG_ID && address <= REG_SCRATCH);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    queue_write(address, value, $sformatf("write of register %02h", address));
    cfg_release();
    wait_responses();
  endtask

  task automatic read_counter(input logic [7:0] address, input string what);
    queue_read(address, DATA_ANY, '0, what);
    cfg_release();
    wait_responses();
  endtask

  // reads a counter and checks the events since reset: the values read and those that clearing writes dropped
  task automatic check_total(input logic [7:0] address, input int total, input string what);
    int counter;
    counter = address - REG_FRAMES;
    read_counter(address, what);
    if (!total_known[counter]) begin
      fail($sformatf("%s: a clearing write dropped an unknown count", what));
    end else if (counter_total(counter) != total) begin
      fail($sformatf("%s: reads since reset sum to %0d and clearing writes dropped %0d, expected %0d in all", what,
                     read_total[counter], lost_events[counter], total));
    end
  endtask

  // event cycles ahead, for a stream of slot 0 sent on without gaps from its last beat
  function automatic int beat_cycle(int line);
    return last_beat_cycle + line - last_beat_line;
  endfunction

  function automatic int next_event(int counter, int first_cycle, int frames);
    int line;
    if (counter == FRAME_COUNTER) begin
      for (int f = 0; f < frames; f++) begin
        line = f * FRAME_BEATS + FRAME_BEATS - 1;
        if (line > last_beat_line && beat_cycle(line) + FRAME_EVENT_DELAY >= first_cycle) return beat_cycle(line) + FRAME_EVENT_DELAY;
      end
    end else begin
      foreach (failed_first[index]) begin
        line = index / CODEWORDS * FRAME_BEATS + 2 * (index % CODEWORDS) + 1;
        if (line > last_beat_line && beat_cycle(line) + INNER_EVENT_DELAY >= first_cycle) return beat_cycle(line) + INNER_EVENT_DELAY;
      end
    end
    return -1;
  endfunction

  // Finds the next event of a counter and waits until shortly before it. The design raises
  // cfg_in_ready every other cycle while the link is idle, and requests keep that pattern, so where
  // it leaves ready at 0 in the cycle before the event, the LLR stream is held for one cycle, which
  // moves the event instead. A request that still misses its cycle is checked all the same.
  task automatic wait_event(input int counter, input int frames, output int execute);
    bit previous;
    bit ready_then;
    execute = next_event(counter, cycle + TIMED_LEAD + 4, frames);
    if (execute < 0) return;
    while (cycle < execute - 1 - TIMED_LEAD) @(negedge clk);
    previous = cfg_in_ready;
    @(negedge clk);
    ready_then = previous == cfg_in_ready ? cfg_in_ready : cfg_in_ready ^ ((execute - 1 - cycle) % 2 == 1);
    if (!ready_then) begin
      stream_hold = 1;
      while (stream_hold != 0) @(negedge clk);
      execute = next_event(counter, execute, frames);
    end
  endtask

  task automatic timed_read(input logic [7:0] address, input int frames, input string what);
    int execute;
    wait_event(address - REG_FRAMES, frames, execute);
    if (execute < 0) begin
      fail($sformatf("%s: no event ahead", what));
      return;
    end
    while (cycle < execute - 2) @(negedge clk);
    queue_read(address, DATA_ANY, '0, what);
    cfg_release();
    wait_responses();
  endtask

  // the header goes two cycles ahead of the data word, in the previous ready cycle
  task automatic timed_write(input logic [7:0] address, input logic [31:0] value, input int frames,
                             input string what);
    int execute;
    wait_event(address - REG_FRAMES, frames, execute);
    if (execute < 0) begin
      fail($sformatf("%s: no event ahead", what));
      return;
    end
    while (cycle < execute - 4) @(negedge clk);
    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, address});
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_word(1'b0, 1'b1, value);
    expect_response(response_header(OP_WRITE, 1'b0, 1'b0, address), 1'b0, DATA_ANY, '0, what, 1'b1);
    cfg_release();
    wait_responses();
  endtask

  // resets
  int first_open_cycle = 0;

  always @(posedge ports_open_expected) first_open_cycle = cycle;

  task automatic wait_ports_open();
    while (!ports_open_expected) @(negedge clk);
  endtask

  // returns at the falling edge of the first open cycle after the next reset
  task automatic wait_reset_over();
    while (ports_open_expected) @(negedge clk);
    while (!ports_open_expected) @(negedge clk);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_ports_open();
  endtask

  // pulls rst_n low at the next falling edge for the given cycles, then waits for the ports;
  // returns at the falling edge of the first open cycle
  task automatic pulse_reset(input int cycles, input bit junk_beats);
    @(negedge clk);
    rst_n = 1'b0;
    if (junk_beats) drive_junk(1'b1, 1'b1);
    repeat (cycles - 1) begin
      @(negedge clk);
      if (junk_beats) drive_junk(1'b1, 1'b1);
    end
    @(negedge clk);
    rst_n = 1'b1;
    if (junk_beats) drive_junk(1'b1, 1'b1);
    @(negedge clk);
    while (!ports_open_expected) begin
      if (junk_beats) drive_junk(1'b1, 1'b1);
      @(negedge clk);
    end
    if (junk_beats) drive_junk(1'b0, 1'b1);
  endtask

  // end-of-stream checks
  task automatic check_chain_done(input string what);
    if (block_open) begin
      fail($sformatf("%s: block %0d stopped after %0d beats", what, block_number, block_beat));
    end
    if (blocks_done != chain_blocks) begin
      fail($sformatf("%s: %0d of %0d blocks received whole", what, blocks_done, chain_blocks));
    end
  endtask

  // counter values, final and in mid-stream
  logic [31:0] sampled_inner_fails;
  logic [31:0] sampled_fixes;
  logic [31:0] sampled_stale;
  logic [31:0] final_fixes;
  logic [31:0] final_stale;
  bit          sampled = 1'b0;

  // Exact counts come from the case where its construction fixes them; the rules cover the rest.
  // Reads clear the counters, so each count is the sum of the values read since reset.
  task automatic check_counters(input int frames, input int frame_errors, input int inner_fails,
                                input int outer_rule, input logic [31:0] fixes, input logic [31:0] stale);
    check_total(REG_FRAMES, frames, "FRAMES");
    check_total(REG_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
    if (inner_fails >= 0) check_total(REG_INNER_FAILS, inner_fails, "INNER_FAILS");
    read_counter(REG_OUTER_FIXES, "OUTER_FIXES");
    read_counter(REG_STALE_DROPS, "STALE_DROPS");

    // Each final read cleared its counter. The first three get no event after the flush, and the
    // outer decoders may still find a fix, so the other two only hold what came since their reads.
    for (int i = 0; i < COUNTERS; i++) read_counter(8'(REG_FRAMES + i), {COUNTER_NAME[i], " read again at the end"});
    final_fixes = counter_total(FIX_COUNTER);
    $display("OUTER_FIXES %0d in %0d reads", final_fixes, counter_reads[FIX_COUNTER]);
    if (!total_known[FIX_COUNTER]) fail("OUTER_FIXES: a clearing write dropped an unknown count");
    if (fixes != ANY_COUNT && final_fixes != fixes) fail($sformatf("OUTER_FIXES is %0d, the case fixes %0d", final_fixes, fixes));
    if (outer_rule == OUTER_IDLE && final_fixes != 0) fail($sformatf("OUTER_FIXES is %0d on an error-free stream", final_fixes));
    if (outer_rule >= OUTER_BUSY && final_fixes == 0) fail("OUTER_FIXES is 0 on a stream whose errors need the outer code");
    final_stale = counter_total(STALE_COUNTER);
    $display("STALE_DROPS %0d in %0d reads", final_stale, counter_reads[STALE_COUNTER]);
    if (!total_known[STALE_COUNTER]) fail("STALE_DROPS: a clearing write dropped an unknown count");
    if (stale != ANY_COUNT && final_stale != stale) fail($sformatf("STALE_DROPS is %0d, the case allows %0d", final_stale, stale));
    if (outer_rule == OUTER_IDLE && final_stale != 0) fail($sformatf("STALE_DROPS is %0d on an error-free stream", final_stale));

    // at the peak rate the two decoders' results meet on shared bits many times a period, so a
    // sustained run without a single stale drop means that marking or its counter is broken
    if (outer_rule == OUTER_PEAK && final_stale == 0) fail("STALE_DROPS is 0 after a sustained run at the peak rate");
  endtask

  // OUTER_FIXES goes last, so that its address stays on the link while later events count
  task automatic sample_counters(input int frame_number, input int frame_errors);
    wait (chain_frames == frame_number + 1);
    repeat (200) @(negedge clk);
    check_total(REG_FRAMES, frame_number, $sformatf("FRAMES during frame %0d", frame_number));
    check_total(REG_FRAME_ERRORS, frame_errors, "FRAME_ERRORS in mid-stream");
    read_counter(REG_INNER_FAILS, "INNER_FAILS in mid-stream");
    read_counter(REG_STALE_DROPS, "STALE_DROPS in mid-stream");
    read_counter(REG_OUTER_FIXES, "OUTER_FIXES in mid-stream");
    sampled_inner_fails = counter_total(INNER_COUNTER);
    sampled_stale = counter_total(STALE_COUNTER);
    sampled_fixes = counter_total(FIX_COUNTER);
    $display("up to frame %0d: INNER_FAILS %0d, STALE_DROPS %0d, OUTER_FIXES %0d", frame_number,
             sampled_inner_fails, sampled_stale, sampled_fixes);
    sampled = 1'b1;
  endtask

  // reads the counters in turn until the stream has been sent; every value of the first three is
  // checked against the events, and the stream's end checks the sums
  bit input_done = 1'b0;

  task automatic poll_counters();
    int counter;
    counter = 0;
    while (!input_done) begin
      read_counter(8'(REG_FRAMES + counter), $sformatf("%s poll", COUNTER_NAME[counter]));
      counter = (counter + 1) % COUNTERS;
      repeat (POLL_GAP) @(negedge clk);
    end
  endtask

  // Requests that execute but neither read nor write: unknown opcodes, among them the read opcode with
  // each one of bits 2 to 7 set, one with a data word, and a write header with last. None of them
  // clears, so the next read of the counter must return every event that it holds.
  task automatic requests_without_clear(input int counter);
    logic [7:0] unknown_opcodes [8] = '{8'h00, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81, 8'hFF};
    logic [7:0] address;

    address = 8'(REG_FRAMES + counter);
    if (events_known(counter) && count_events(counter, value_since[counter], cycle - 1) == 0) begin
      fail($sformatf("%s holds no event before the requests that must not clear it", COUNTER_NAME[counter]));
    end
    foreach (unknown_opcodes[j]) begin
      cfg_word(1'b1, 1'b1, {unknown_opcodes[j], 16'h0000, address});
      expect_response(response_header(unknown_opcodes[j], 1'b1, 1'b0, address), 1'b0, DATA_ANY, '0,
                      $sformatf("unknown opcode %02h to %s", unknown_opcodes[j], COUNTER_NAME[counter]));
    end
    cfg_word(1'b1, 1'b0, {8'h03, 16'h0000, address});
    cfg_word(1'b0, 1'b1, 32'hFFFF_FFFF);
    expect_response(response_header(8'h03, 1'b1, 1'b0, address), 1'b0, DATA_ANY, '0,
                    $sformatf("unknown opcode 03 with a data word to %s", COUNTER_NAME[counter]));
    cfg_word(1'b1, 1'b1, {OP_WRITE, 16'h0000, address});
    expect_response(response_header(OP_WRITE, 1'b1, 1'b0, address), 1'b0, DATA_ANY, '0,
                    {COUNTER_NAME[counter], " write header with last"});
    cfg_release();
    wait_responses();
  endtask

  // Every counter read twice in mid-stream, with reads and clearing writes in event cycles, a read
  // with an extra word, a read cut by a new packet and requests that neither read nor write. The reads
  // check FRAMES, FRAME_ERRORS and INNER_FAILS value by value, and the stream's end checks every sum.
  task automatic directed_counter_reads(input int frames, input logic [31:0] control);
    int target;

    wait (chain_frames == 2);
    repeat (20) @(negedge clk);
    check_register(REG_ID, ID_VALUE, "ID in mid-stream");

    // FRAME_ERRORS holds the error of the short frame; FRAMES and INNER_FAILS get theirs after the
    // reads in event cycles, which leave them at 1
    requests_without_clear(ERROR_COUNTER);
    requests_without_clear(FIX_COUNTER);
    requests_without_clear(STALE_COUNTER);
    for (int i = 0; i < COUNTERS; i++) read_counter(8'(REG_FRAMES + i), {"first ", COUNTER_NAME[i], " read in mid-stream"});

    // INNER_FAILS cleared and read in the cycles of failed codewords
    timed_write(REG_INNER_FAILS, 32'hFFFF_FFFF, frames, "INNER_FAILS cleared in the cycle of a failed codeword");
    read_counter(REG_INNER_FAILS, "INNER_FAILS after its clearing write");
    timed_read(REG_INNER_FAILS, frames, "INNER_FAILS read in the cycle of a failed codeword");
    requests_without_clear(INNER_COUNTER);
    read_counter(REG_INNER_FAILS, "INNER_FAILS after a read in an event cycle");

    // FRAMES read and cleared in the cycles of frame ends
    timed_read(REG_FRAMES, frames, "FRAMES read in the cycle of a frame end");
    requests_without_clear(FRAME_COUNTER);
    read_counter(REG_FRAMES, "FRAMES after a read in an event cycle");
    timed_write(REG_FRAMES, 32'h0000_0000, frames, "FRAMES cleared in the cycle of a frame end");
    read_counter(REG_FRAMES, "FRAMES after its clearing write");

    // Reads that must not clear, once a frame end has set FRAMES to 1: reads cut by a new packet,
    // reads of the other registers, and unmapped addresses whose low bits are those of FRAMES and
    // INNER_FAILS. Reads with an extra word then clear FRAMES and INNER_FAILS.
    target = next_event(FRAME_COUNTER, cycle, frames);
    while (cycle <= target) @(negedge clk);
    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_FRAMES});
    queue_read(REG_SCRATCH, DATA_EXACT, 32'h0, "SCRATCH read that cuts a FRAMES read");
    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_INNER_FAILS});
    queue_read(REG_CONTROL, DATA_EXACT, control, "CONTROL read that cuts an INNER_FAILS read");
    queue_read(REG_ID, DATA_EXACT, ID_VALUE, "ID between counter reads");
    queue_read(8'h0A, DATA_EXACT, 32'd0, "unmapped 0A between counter reads");
    queue_read(8'hFC, DATA_EXACT, 32'd0, "unmapped FC between counter reads");
    cfg_release();
    wait_responses();
    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_FRAMES});
    cfg_word(1'b0, 1'b1, 32'hDEAD_0006);
    expect_response(response_header(OP_READ, 1'b1, 1'b0, REG_FRAMES), 1'b1, DATA_ANY, '0,
                    "FRAMES read with an extra word");
    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_INNER_FAILS});
    cfg_word(1'b0, 1'b1, 32'hDEAD_0005);
    expect_response(response_header(OP_READ, 1'b1, 1'b0, REG_INNER_FAILS), 1'b1, DATA_ANY, '0,
                    "INNER_FAILS read with an extra word");
    cfg_release();
    wait_responses();

    for (int i = 0; i < COUNTERS; i++) read_counter(8'(REG_FRAMES + i), {"second ", COUNTER_NAME[i], " read in mid-stream"});
  endtask

  task automatic wait_blocks(input int count);
    int limit;
    limit = cycle + 2 * FRAME_BEATS;
    while (blocks_done < count && cycle < limit) @(negedge clk);
  endtask

  // turns outer decoding on early in the period that frame_number starts, while the transfer runs
  task automatic switch_on(input int frame_number);
    wait (chain_frames == frame_number + 1);
    repeat (ENABLE_DELAY) @(negedge clk);
    write_register(REG_CONTROL, 32'h1);
    $display("CONTROL.OUTER_EN set in cycle %0d, %0d cycles after the first beat of frame %0d", cycle,
             cycle - frame_start_cycle[frame_number], frame_number);
  endtask

  // clears outer decoding PAUSE_DELAY cycles into the period that frame_number starts
  task automatic switch_off(input int frame_number);
    wait (chain_frames >= frame_number + 1);
    if (chain_frames > frame_number + 1 || cycle > frame_start_cycle[frame_number] + PAUSE_DELAY) begin
      fail("outer decoding paused late");
    end
    while (cycle < frame_start_cycle[frame_number] + PAUSE_DELAY) @(negedge clk);
    write_register(REG_CONTROL, 32'h0);
    $display("CONTROL.OUTER_EN cleared in cycle %0d, %0d cycles after the first beat of frame %0d", cycle,
             cycle - frame_start_cycle[frame_number], frame_number);
  endtask

  // writes CONTROL TOGGLE_DELAY cycles into the frame, which must still be running when the write executes
  task automatic switch_at(input int frame_number, input logic [31:0] value);
    wait (chain_frames >= frame_number + 1);
    if (chain_frames > frame_number + 1 || cycle > frame_start_cycle[frame_number] + TOGGLE_DELAY) begin
      fail($sformatf("CONTROL write of frame %0d comes late", frame_number));
    end
    while (cycle < frame_start_cycle[frame_number] + TOGGLE_DELAY) @(negedge clk);
    write_register(REG_CONTROL, value);
    if (chain_frames != frame_number + 1) fail($sformatf("CONTROL write of frame %0d executed in the next frame", frame_number));
    $display("CONTROL.OUTER_EN written %0d in cycle %0d, %0d cycles after the first beat of frame %0d", value,
             request_end_cycle + 1, request_end_cycle + 1 - frame_start_cycle[frame_number], frame_number);
  endtask

  // outer decoding off for two frames in every four, with the mid-stream sample between two writes
  task automatic toggle_outer(input int frames, input int sample_frame);
    for (int f = TOGGLE_FIRST; f < frames; f++) begin
      if (f == sample_frame) sample_counters(f, 0);
      if ((f - TOGGLE_FIRST) % TOGGLE_EVERY == 0) switch_at(f, 32'h0);
      else if ((f - TOGGLE_FIRST) % TOGGLE_EVERY == TOGGLE_OFF) switch_at(f, 32'h1);
    end
  endtask

  // reads in mid-stream, and those that executed in the cycle of an event
  task automatic check_samples(input int counter_mode);
    $display("counter reads: %0d FRAMES, %0d FRAME_ERRORS, %0d INNER_FAILS, %0d OUTER_FIXES, %0d STALE_DROPS",
             counter_reads[0], counter_reads[1], counter_reads[2], counter_reads[3], counter_reads[4]);
    $display("in an event cycle: reads of FRAMES %0d, FRAME_ERRORS %0d, INNER_FAILS %0d; clearing writes of FRAMES %0d, INNER_FAILS %0d",
             read_hits[FRAME_COUNTER], read_hits[ERROR_COUNTER], read_hits[INNER_COUNTER], write_hits[FRAME_COUNTER],
             write_hits[INNER_COUNTER]);
    if (counter_mode == COUNTERS_POLL) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_reads[i] < 4) fail($sformatf("%s was read %0d times in the polled stream", COUNTER_NAME[i], counter_reads[i]));
      end
    end else if (!sampled) begin
      fail("counters were not sampled in mid-stream");
    end
    if (counter_mode == COUNTERS_DIRECTED) begin
      if (read_hits[FRAME_COUNTER] == 0) fail("no FRAMES read executed in the cycle of a frame end");
      if (read_hits[INNER_COUNTER] == 0) fail("no INNER_FAILS read executed in the cycle of a failed codeword");
      if (write_hits[FRAME_COUNTER] == 0) fail("no clearing write of FRAMES executed in the cycle of a frame end");
      if (write_hits[INNER_COUNTER] == 0) fail("no clearing write of INNER_FAILS executed in the cycle of a failed codeword");
    end
  endtask

  // flipped bits left over the run; a stream in which the outer code corrected nothing fails
  task automatic check_corrected(input int blocks);
    int corrected;
    corrected = flipped_total - residual_total;
    $display("flipped payload bits left uncorrected: %0d of %0d in %0d blocks, %0d corrected, %0d blocks corrected in part",
             residual_total, flipped_total, flipped_blocks, corrected, blocks_corrected);
    if (flipped_blocks != blocks) fail($sformatf("flipped bits counted in %0d of %0d blocks", flipped_blocks, blocks));
    if (blocks_corrected == 0) fail("no block has any of its flipped payload bits corrected");
    if (corrected < HEAVY_MIN_CORRECTED) begin
      fail($sformatf("%0d flipped payload bits corrected, fewer than the %0d required", corrected, HEAVY_MIN_CORRECTED));
    end
  endtask

  // whole streams; with outer decoding off the payload is the inner decoder's output
  task automatic run_stream(input string name, input int gap, input bit framing, input int outer_rule,
                            input bit figure, input int enable_frame, input bit settled = 1'b0,
                            input int resume_frame = OUTER_NEVER, input int counter_mode = COUNTERS_SAMPLE,
                            input bit toggled = 1'b0, input bit flipped = 1'b0);
    int frames;
    int blocks;
    int frame_errors;
    real cycles_per_codeword;

    load_case(0, name);
    frames = meta_word(0, 0);
    blocks = meta_word(0, 1);
    if (flipped) load_flips(name, blocks);
    framing_only = framing;
    watchdog_cycles = cycle + (frames * FRAME_BEATS * (1000 + 2 * gap)) / 1000 + 4000;

    initial_reset();

    // a counter read in the first open cycle executes in the next
    if (counter_mode == COUNTERS_DIRECTED) begin
      cfg_word_now(1'b1, 1'b1, {OP_READ, 16'h0000, REG_FRAMES});
      if (last_transfer_cycle != first_open_cycle) fail("FRAMES read not taken in the first open cycle");
      expect_response(response_header(OP_READ, 1'b0, 1'b0, REG_FRAMES), 1'b1, DATA_EXACT, 32'd0,
                      "FRAMES in the first open cycle");
      cfg_release();
      wait_responses();
    end
    if (enable_frame != OUTER_ON) begin
      write_register(REG_CONTROL, 32'h0);
      check_register(REG_CONTROL, 32'h0, "CONTROL with outer decoding off");
    end
    chain_restart(0, blocks, 0);
    gap_permille = gap;

    // the directed counter reads start with a short frame, so that FRAME_ERRORS has an event
    frame_errors = 0;
    if (counter_mode == COUNTERS_DIRECTED) begin
      for (int b = 0; b < 3; b++) drive_beat(0, b, 1'b0);
      frame_errors = 1;
    end

    // the mid-stream sample follows the switch, so that the two never share the link
    if (enable_frame != OUTER_NEVER && enable_frame > frames / 2) fail("outer decoding switched on after the sample");
    input_done = 1'b0;
    fork
      begin
        send_frames(0, 0, frames);
        stop_input();
        input_done = 1'b1;
      end
      begin
        if (enable_frame != OUTER_ON && enable_frame != OUTER_NEVER) switch_on(enable_frame);
        if (counter_mode == COUNTERS_DIRECTED) directed_counter_reads(frames, enable_frame == OUTER_ON);
        if (counter_mode == COUNTERS_POLL) poll_counters();
        else if (toggled) toggle_outer(frames, frames / 2 + 1);  // a frame without a write
        else sample_counters(frames / 2, frame_errors);

        // a pause in the period of the switch, after the sample, and outer decoding on again later
        if (resume_frame != OUTER_NEVER) begin
          switch_off(enable_frame);
          switch_on(resume_frame);
        end
      end
    join
    stop_input();
    wait_blocks(blocks);
    repeat (FLUSH_CYCLES) @(negedge clk);
    check_chain_done(name);

    // every frame has reached the counters once the input and the inner decoder are empty
    check_counters(frames, frame_errors, meta_word(0, 2), outer_rule, meta_word(0, 5), meta_word(0, 6));
    check_samples(counter_mode);

    // Every fix of a settled case lies in the first words that the decoders read once outer decoding
    // is switched on during the transfer, and the sample is taken well before the column pass ends.
    // The decoders read through both passes, so the sample must already hold every fix.
    if (settled && sampled_fixes != final_fixes) begin
      fail($sformatf("OUTER_FIXES is %0d during the column pass, %0d at the end", sampled_fixes, final_fixes));
    end
    if (framing) $display("payload bits differing from the sent payload: %0d", payload_bit_errors);
    if (flipped) check_corrected(blocks);

    // whole periods from frame 7 to the last frame, each of which delivered its complete block
    if (blocks_done == blocks && blocks > 1) begin
      cycles_per_codeword = real'(frame_start_cycle[blocks + 6] - frame_start_cycle[7]) / real'(CODEWORDS * (blocks - 1));
      if (figure) $display("FIGURE cycles_per_codeword %0.4f", cycles_per_codeword);
      else $display("cycles per codeword %0.4f", cycles_per_codeword);
    end
  endtask

  // reset alone in mid-traffic, then an access in the first open cycle
  task automatic run_reset();
    logic [31:0] value;

    load_case(0, "workload");
    load_case(1, "clean");
    watchdog_cycles = cycle + 17 * FRAME_BEATS + 4000;
    initial_reset();

    // the rest of a frame that began before reset, five beats without llr_sof: the interface drops
    // beats before the first llr_sof after reset with no error, so FRAME_ERRORS stays at 1 below
    for (int b = 0; b < 5; b++) drive_beat(1, 600 + b, 1'b0);

    // one short frame first, so that FRAME_ERRORS is not at its reset value
    for (int b = 0; b < 3; b++) drive_beat(1, b, 1'b0);
    chain_restart(0, 1, 0);

    fork
      begin
        send_frames(0, 0, 7);
        send_beats(0, 7, 0, 520);
      end
      begin
        wait (chain_frames == 8);
        repeat (150) @(negedge clk);
        write_register(REG_CONTROL, 32'h0);
        write_register(REG_SCRATCH, 32'h5A5A_C3C3);
        check_register(REG_CONTROL, 32'h0, "CONTROL before reset");
        check_register(REG_SCRATCH, 32'h5A5A_C3C3, "SCRATCH before reset");
        check_total(REG_FRAMES, 7, "FRAMES in period 7");
        check_total(REG_FRAME_ERRORS, 1, "FRAME_ERRORS after a short frame");
        read_register(REG_INNER_FAILS, value);
        $display("before reset: INNER_FAILS %0d", value);
        read_register(REG_OUTER_FIXES, value);
        $display("before reset: OUTER_FIXES %0d", value);
        read_register(REG_STALE_DROPS, value);
        $display("before reset: STALE_DROPS %0d", value);
      end
    join

    if (!block_open || block_number != 1) fail("block 1 is not being sent when the reset starts");

    // reset while beats arrive and payload leaves, then a request and a frame in the first open cycle
    fork
      begin
        chain_restart(1, 1, 1);
        pulse_reset(4, 1'b1);
        put_beat(1, 0, 1'b1);
        send_beats(1, 0, 1, FRAME_BEATS);
        send_frames(1, 1, 7);
        stop_input();
      end
      begin
        wait_reset_over();
        cfg_word_now(1'b1, 1'b1, {OP_READ, 16'h0000, REG_CONTROL});
        if (last_transfer_cycle != first_open_cycle) begin
          fail($sformatf("request taken %0d cycles after the first open cycle", last_transfer_cycle - first_open_cycle));
        end
        expect_response(response_header(OP_READ, 1'b0, 1'b0, REG_CONTROL), 1'b1, DATA_EXACT, CONTROL_RESET,
                        "CONTROL in the first open cycle");
        cfg_release();
        wait_responses();
        check_register(REG_ID, ID_VALUE, "ID after reset");
        check_register(REG_FRAMES, 32'd0, "FRAMES after reset");
        check_register(REG_FRAME_ERRORS, 32'd0, "FRAME_ERRORS after reset");
        check_register(REG_INNER_FAILS, 32'd0, "INNER_FAILS after reset");
        check_register(REG_OUTER_FIXES, 32'd0, "OUTER_FIXES after reset");
        check_register(REG_STALE_DROPS, 32'd0, "STALE_DROPS after reset");
        check_register(REG_SCRATCH, 32'd0, "SCRATCH after reset");
      end
    join

    wait_blocks(1);
    repeat (FLUSH_CYCLES) @(negedge clk);
    check_chain_done("chain after reset");
    check_counters(8, 0, 0, OUTER_IDLE, 32'd0, 32'd0);
  endtask

  // a short frame that cuts a block, then a long frame; each chain takes another case than the one
  // before, so that state left from the old chain cannot pass for the new one
  task automatic run_frame_errors();
    load_case(0, "workload");
    load_case(1, "directed");
    watchdog_cycles = cycle + 24 * FRAME_BEATS + 4000;
    initial_reset();

    chain_restart(0, 6, 0);
    send_frames(0, 0, 7);
    send_beats(0, 7, 0, 500);
    if (!block_open || block_number != 1) fail("block 1 is not being sent when the short frame ends");

    // the frame start inside frame 7 is the error and the first beat of the next chain
    chain_restart(1, 1, RESTART_CUT_CYCLES);
    send_frames(1, 0, 8);
    check_chain_done("chain after the short frame");

    // the 1,103rd beat, then beats without a frame start that are dropped
    chain_restart(0, 1, RESTART_CUT_CYCLES);
    for (int b = 0; b < 6; b++) begin
      @(negedge clk);
      drive_junk(1'b1, 1'b0);
    end
    send_frames(0, 0, 8);
    stop_input();
    wait_blocks(1);
    repeat (FLUSH_CYCLES) @(negedge clk);
    check_chain_done("chain after the long frame");

    // frames that reached 1,102 beats: 7, then 8 with the long one, then 8
    check_total(REG_FRAMES, 23, "FRAMES");
    check_total(REG_FRAME_ERRORS, 2, "FRAME_ERRORS");
  endtask

  // Restarts that cut a block in periods whose slot is not 0: block 3 in period 9 (slot 2), then block 2
  // of the next chain in period 8 (slot 1). Each chain takes another case than the one before, and beats
  // of a cut block are checked up to the interface's E+2.
  task automatic run_cut();
    load_case(0, "clean");
    load_case(1, "directed");
    watchdog_cycles = cycle + 28 * FRAME_BEATS + 4000;
    initial_reset();

    chain_restart(0, 3, 0);
    send_frames(0, 0, 9);
    send_beats(0, 9, 0, CUT_FIRST_BEATS);
    if (blocks_done != 2 || !block_open || block_number != 3) fail("block 3 is not being sent in period 9 when the restart comes");

    chain_restart(1, 2, RESTART_LAST_BEAT + 1);
    send_frames(1, 0, 8);
    send_beats(1, 8, 0, CUT_SECOND_BEATS);
    if (blocks_done != 1 || !block_open || block_number != 2) fail("block 2 is not being sent in period 8 when the restart comes");

    chain_restart(0, 1, RESTART_LAST_BEAT + 1);
    send_frames(0, 0, 8);
    stop_input();
    wait_blocks(1);
    repeat (FLUSH_CYCLES) @(negedge clk);
    check_chain_done("chain after the second restart");

    // frames that reached 1,102 beats: 9, 8 and 8
    check_total(REG_FRAMES, 25, "FRAMES");
    check_total(REG_FRAME_ERRORS, 2, "FRAME_ERRORS");
    check_total(REG_INNER_FAILS, 0, "INNER_FAILS");
  endtask

  // configuration traffic
  task automatic run_config();
    logic [31:0] value;
    logic [7:0] unknown_opcodes [4] = '{8'h00, 8'h03, 8'h81, 8'hFF};

    load_case(0, "overload");
    load_case(1, "clean");
    watchdog_cycles = cycle + 14000;

    // a request waiting through reset is taken in the first open cycle
    fork
      initial_reset();
      begin
        cfg_word(1'b1, 1'b1, {OP_READ, 16'h0000, REG_ID});
        if (last_transfer_cycle != first_open_cycle) fail("first request not taken in the first open cycle");
        expect_response(response_header(OP_READ, 1'b0, 1'b0, REG_ID), 1'b1, DATA_EXACT, ID_VALUE, "ID");
        cfg_release();
      end
    join
    wait_responses();

    // reset values, back to back under random backpressure
    ready_mode = READY_RANDOM;
    queue_read(REG_ID, DATA_EXACT, ID_VALUE, "ID");
    queue_read(REG_CONTROL, DATA_EXACT, CONTROL_RESET, "CONTROL");
    queue_read(REG_FRAMES, DATA_EXACT, 0, "FRAMES");
    queue_read(REG_FRAME_ERRORS, DATA_EXACT, 0, "FRAME_ERRORS");
    queue_read(REG_INNER_FAILS, DATA_EXACT, 0, "INNER_FAILS");
    queue_read(REG_OUTER_FIXES, DATA_EXACT, 0, "OUTER_FIXES");
    queue_read(REG_STALE_DROPS, DATA_EXACT, 0, "STALE_DROPS");
    queue_read(REG_SCRATCH, DATA_EXACT, 0, "SCRATCH");
    queue_read(8'h08, DATA_EXACT, 0, "unmapped 08");
    queue_read(8'h3F, DATA_EXACT, 0, "unmapped 3F");
    queue_read(8'hFF, DATA_EXACT, 0, "unmapped FF");
    cfg_release();
    wait_responses();

    // header bits 23:8 are ignored
    cfg_word(1'b1, 1'b1, {OP_READ, 16'hFFFF, REG_ID});
    expect_response(response_header(OP_READ, 1'b0, 1'b0, REG_ID), 1'b1, DATA_EXACT, ID_VALUE, "ID, bits 23:8 set");

    // writes and reads back
    queue_write(REG_CONTROL, 32'hFFFF_FFFE, "CONTROL write 0");
    queue_read(REG_CONTROL, DATA_EXACT, 32'h0, "CONTROL after writing 0");
    queue_write(REG_CONTROL, 32'hFFFF_FFFF, "CONTROL write 1");
    queue_read(REG_CONTROL, DATA_EXACT, 32'h1, "CONTROL, other bits read 0");
    queue_write(REG_SCRATCH, 32'hA5C3_5A3C, "SCRATCH write");
    queue_read(REG_SCRATCH, DATA_EXACT, 32'hA5C3_5A3C, "SCRATCH read back");
    queue_write(REG_SCRATCH, 32'h1234_5678, "SCRATCH second write");
    queue_read(REG_SCRATCH, DATA_EXACT, 32'h1234_5678, "SCRATCH second read back");
    queue_write(REG_ID, 32'h0, "write to ID");
    queue_read(REG_ID, DATA_EXACT, ID_VALUE, "ID after a write");
    queue_write(8'h08, 32'hFFFF_FFFF, "write to unmapped 08");
    queue_write(8'hC0, 32'hFFFF_FFFF, "write to unmapped C0");
    cfg_release();
    wait_responses();

    // unknown opcodes
    foreach (unknown_opcodes[i]) begin
      logic [7:0] opcode;
      opcode = unknown_opcodes[i];
      cfg_word(1'b1, 1'b1, {opcode, 16'h0000, REG_SCRATCH});
      expect_response(response_header(opcode, 1'b1, 1'b0, REG_SCRATCH), 1'b0, DATA_ANY, '0,
                      $sformatf("unknown opcode %02h", opcode));
    end
    cfg_release();
    wait_responses();

    // write header with last
    cfg_word(1'b1, 1'b1, {OP_WRITE, 16'h0000, REG_SCRATCH});
    expect_response(response_header(OP_WRITE, 1'b1, 1'b0, REG_SCRATCH), 1'b0, DATA_ANY, '0, "write header with last");
    cfg_word(1'b1, 1'b1, {OP_WRITE, 16'h0000, REG_ID});
    expect_response(response_header(OP_WRITE, 1'b1, 1'b1, REG_ID), 1'b0, DATA_ANY, '0, "ID write header with last");
    cfg_word(1'b1, 1'b1, {OP_WRITE, 16'h0000, 8'h20});
    expect_response(response_header(OP_WRITE, 1'b1, 1'b1, 8'h20), 1'b0, DATA_ANY, '0, "unmapped write header with last");
    queue_read(REG_SCRATCH, DATA_EXACT, 32'h1234_5678, "SCRATCH after header-only writes");
    cfg_release();
    wait_responses();

    // extra words
    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_SCRATCH});
    cfg_word(1'b0, 1'b0, 32'hDEAD_0001);
    cfg_word(1'b0, 1'b1, 32'hDEAD_0002);
    expect_response(response_header(OP_READ, 1'b1, 1'b0, REG_SCRATCH), 1'b1, DATA_ZERO_OR_EXACT, 32'h1234_5678,
                    "read with extra words");
    cfg_release();
    wait_responses();
    $display("read with extra words returned %08h", response_data);
    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, REG_SCRATCH});
    cfg_word(1'b0, 1'b0, 32'hCAFE_F00D);
    cfg_word(1'b0, 1'b0, 32'hDEAD_0003);
    cfg_word(1'b0, 1'b1, 32'hDEAD_0004);
    expect_response(response_header(OP_WRITE, 1'b1, 1'b0, REG_SCRATCH), 1'b0, DATA_ANY, '0, "write with extra words");
    queue_read(REG_SCRATCH, DATA_EXACT, 32'hCAFE_F00D, "SCRATCH keeps the first data word");
    cfg_release();
    wait_responses();

    // sop inside a packet abandons it
    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, REG_SCRATCH});
    queue_read(REG_SCRATCH, DATA_EXACT, 32'hCAFE_F00D, "read that cuts a write");
    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_CONTROL});
    queue_write(REG_SCRATCH, 32'h0F0F_0F0F, "write that cuts a read");
    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, REG_CONTROL});
    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, REG_CONTROL});
    cfg_word(1'b0, 1'b0, 32'h0);
    queue_read(REG_SCRATCH, DATA_EXACT, 32'h0F0F_0F0F, "read that cuts a write with data");
    queue_read(REG_CONTROL, DATA_EXACT, 32'h1, "CONTROL untouched by abandoned writes");
    cfg_release();
    wait_responses();

    // words without sop outside a packet
    cfg_word(1'b0, 1'b1, {OP_READ, 16'h0000, REG_ID});
    cfg_word(1'b0, 1'b0, {OP_WRITE, 16'h0000, REG_SCRATCH});
    cfg_word(1'b0, 1'b1, 32'h0000_0000);
    cfg_release();
    repeat (20) @(negedge clk);
    check_register(REG_SCRATCH, 32'h0F0F_0F0F, "SCRATCH after words without sop");

    // counters with outer decoding off: frames beyond correction give inner fails and no fixes
    write_register(REG_CONTROL, 32'h0);
    fork
      send_frames(0, 0, 4);
      begin
        repeat (100) @(negedge clk);
        check_register(REG_FRAMES, 32'd0, "FRAMES during the first frame");
      end
    join
    stop_input();
    repeat (FLUSH_CYCLES) @(negedge clk);
    check_total(REG_FRAMES, 4, "FRAMES after four frames");
    read_register(REG_INNER_FAILS, value);
    $display("INNER_FAILS after frames 0 to 3 of overload: %0d", value);
    if (value == 0) fail("INNER_FAILS is 0 after frames beyond correction");
    check_register(REG_OUTER_FIXES, 32'd0, "OUTER_FIXES with OUTER_EN 0");
    check_register(REG_STALE_DROPS, 32'd0, "STALE_DROPS with OUTER_EN 0");

    // outer decoding on again for one frame, then two frame errors from short frames
    write_register(REG_CONTROL, 32'h1);
    send_frames(0, 4, 1);
    drive_beat(1, 0, 1'b0);
    for (int b = 1; b < 4; b++) drive_beat(1, b, 1'b0);
    drive_beat(1, 0, 1'b0);
    for (int b = 1; b < 4; b++) drive_beat(1, b, 1'b0);
    drive_beat(1, 0, 1'b0);
    stop_input();
    repeat (FLUSH_CYCLES) @(negedge clk);
    // the writes clear what the reads have left, and the totals count what they dropped; OUTER_FIXES
    // is read first, so its clearing write meets a counter that the read has cleared already
    queue_write(REG_FRAMES, 32'hFFFF_FFFF, "FRAMES clear");
    queue_write(REG_FRAME_ERRORS, 32'h0, "FRAME_ERRORS clear");
    queue_write(REG_INNER_FAILS, 32'h1234_5678, "INNER_FAILS clear");
    queue_write(REG_STALE_DROPS, 32'h1, "STALE_DROPS clear");
    cfg_release();
    wait_responses();
    read_register(REG_OUTER_FIXES, value);
    $display("OUTER_FIXES after one frame with OUTER_EN 1: %0d", value);
    if (value == 0) fail("OUTER_FIXES is 0 after a period of outer decoding on frames with errors");
    queue_write(REG_OUTER_FIXES, 32'h1, "OUTER_FIXES clear");
    queue_read(REG_FRAMES, DATA_EXACT, 0, "FRAMES cleared");
    queue_read(REG_FRAME_ERRORS, DATA_EXACT, 0, "FRAME_ERRORS cleared");
    queue_read(REG_INNER_FAILS, DATA_EXACT, 0, "INNER_FAILS cleared");
    queue_read(REG_OUTER_FIXES, DATA_EXACT, 0, "OUTER_FIXES cleared");
    queue_read(REG_STALE_DROPS, DATA_EXACT, 0, "STALE_DROPS cleared");
    cfg_release();
    wait_responses();
    check_total(REG_FRAMES, 5, "FRAMES after five frames");
    check_total(REG_FRAME_ERRORS, 2, "FRAME_ERRORS after two short frames");
    if (lost_events[FRAME_COUNTER] != 1 || lost_events[ERROR_COUNTER] != 2) begin
      fail($sformatf("the clearing writes dropped %0d frames and %0d frame errors, expected 1 and 2",
                     lost_events[FRAME_COUNTER], lost_events[ERROR_COUNTER]));
    end

    // a request cut by reset: its data word after reset must be dropped
    ready_mode = READY_ALWAYS;
    write_register(REG_CONTROL, 32'h0);
    write_register(REG_SCRATCH, 32'h1111_1111);
    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, REG_SCRATCH});
    cfg_release();
    fork
      pulse_reset(4, 1'b0);
      begin
        wait_reset_over();
        cfg_word_now(1'b0, 1'b1, {OP_READ, 16'h0000, REG_ID});
        if (last_transfer_cycle != first_open_cycle) fail("dangling word not taken in the first open cycle");
        cfg_release();
      end
    join
    repeat (20) @(negedge clk);
    check_register(REG_SCRATCH, 32'h0, "SCRATCH after a request cut by reset");
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after reset");

    // a response cut by reset after its header
    ready_mode = READY_BUDGET;
    ready_budget = 1;
    cfg_word(1'b1, 1'b1, {OP_READ, 16'h0000, REG_ID});
    cfg_release();
    repeat (12) @(negedge clk);
    if (!packet_open) fail("response header not taken before the reset");
    fork
      pulse_reset(4, 1'b0);
      begin
        wait_reset_over();
        ready_mode = READY_RANDOM;
        cfg_word_now(1'b1, 1'b1, {OP_READ, 16'h0000, REG_CONTROL});
        expect_response(response_header(OP_READ, 1'b0, 1'b0, REG_CONTROL), 1'b1, DATA_EXACT, CONTROL_RESET,
                        "CONTROL after a response cut by reset");
        cfg_release();
      end
    join
    wait_responses();

    // a response not taken at all when reset comes; beats without a frame start follow the reset
    ready_mode = READY_BUDGET;
    ready_budget = 0;
    cfg_word(1'b1, 1'b1, {OP_READ, 16'h0000, REG_FRAMES});
    cfg_release();
    repeat (9) @(negedge clk);
    fork
      begin
        pulse_reset(5, 1'b0);
        for (int b = 1; b < 40; b++) drive_beat(1, b, 1'b0);
        stop_input();
      end
      begin
        wait_reset_over();
        ready_mode = READY_RANDOM;
        cfg_word_now(1'b1, 1'b1, {OP_READ, 16'h0000, REG_SCRATCH});
        expect_response(response_header(OP_READ, 1'b0, 1'b0, REG_SCRATCH), 1'b1, DATA_EXACT, 32'h0,
                        "SCRATCH after a response held back by reset");
        cfg_release();
      end
    join
    wait_responses();
    repeat (FLUSH_CYCLES) @(negedge clk);
    check_register(REG_FRAME_ERRORS, 32'd0, "FRAME_ERRORS after beats without a frame start");
    check_register(REG_FRAMES, 32'd0, "FRAMES after beats without a frame start");
  endtask

  // Clears what a test leaves in the bench before the next test of the run, all but the cycle count, the
  // failures and the armed assertions. The next test resets the design as a run does at its start, so it
  // drives and checks what it does in a run of its own.
  task automatic restart_bench();
    @(negedge clk);

    // ports
    llr_valid = 1'b0;
    llr_sof = 1'b0;
    llr_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_sop = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
    ready_mode = READY_ALWAYS;
    ready_budget = 0;

    // cases
    foreach (llr_first[i]) llr_first[i] = '1;
    foreach (llr_second[i]) llr_second[i] = '1;
    foreach (pay_first[i]) pay_first[i] = '0;
    foreach (pay_second[i]) pay_second[i] = '0;
    foreach (meta_first[i]) meta_first[i] = '0;
    foreach (meta_second[i]) meta_second[i] = '0;
    foreach (pay_flips[i]) pay_flips[i] = '0;
    flips_known = 1'b0;
    failed_first.delete();
    failed_second.delete();
    case_name[0] = "";
    case_name[1] = "";

    // chain and payload tracking
    chain_slot = 0;
    chain_frames = 0;
    chain_blocks = 0;
    foreach (frame_start_cycle[i]) frame_start_cycle[i] = 0;
    foreach (frame_second_cycle[i]) frame_second_cycle[i] = 0;
    next_block = 1;
    blocks_done = 0;
    foreach (block_sof_cycle[i]) block_sof_cycle[i] = 0;
    foreach (block_end_cycle[i]) block_end_cycle[i] = 0;
    framing_only = 1'b0;
    block_open = 1'b0;
    block_expected = 1'b0;
    block_slot = 0;
    block_number = 0;
    block_beat = 0;
    block_bit_errors = 0;
    block_flipped = 0;
    block_residual = 0;
    flipped_total = 0;
    residual_total = 0;
    flipped_blocks = 0;
    blocks_corrected = 0;
    cut_pending = 1'b0;
    cut_deadline = 0;
    payload_bit_errors = 0;
    detail_count = 0;
    stray_beats = 0;
    longest_boundary = -1;
    longest_period = 0;

    // llr input and counter events
    gap_permille = 0;
    beat_slot = -1;
    beat_line = 0;
    last_beat_cycle = 0;
    last_beat_line = 0;
    stream_hold = 0;
    second_pending = 1'b0;
    for (int i = 0; i < TIMED_COUNTERS; i++) event_cycles[i].delete();
    inner_events_known = 1'b1;
    framer_open = 1'b0;
    framer_beats = 0;

    // configuration link and counter accounts
    request_open = 1'b0;
    request_pending = 1'b0;
    awaiting_offer = 1'b0;
    request_end_cycle = 0;
    last_transfer_cycle = 0;
    expected_responses.delete();
    packet_words.delete();
    packet_open = 1'b0;
    response_data = '0;
    response_done_cycle = -10;
    ready_returned = 1'b1;
    clear_accounts();
    for (int i = 0; i < COUNTERS; i++) begin
      counter_reads[i] = 0;
      read_hits[i] = 0;
      write_hits[i] = 0;
    end
    sampled_inner_fails = '0;
    sampled_fixes = '0;
    sampled_stale = '0;
    final_fixes = '0;
    final_stale = '0;
    sampled = 1'b0;
    input_done = 1'b0;
    first_open_cycle = 0;
  endtask

  // test selection: +test=NAME, or names with commas between them for tests run in turn
  initial begin
    string list;
    string tests [$];
    int start;

    if (!$value$plusargs("test=%s", list)) list = "workload";
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    void'($value$plusargs("seed=%d", seed));

    foreach (tests[t]) begin
      if (t > 0) restart_bench();
      seed_sources();
      test_name = tests[t];
      $display("test %s, clock period %0.3f ns", tests[t], period_ns);

      case (tests[t])
        "workload": run_stream("workload", 0, 1'b0, OUTER_PEAK, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_POLL);
        "clean": run_stream("clean", 0, 1'b0, OUTER_IDLE, 1'b0, OUTER_ON);
        "gaps": run_stream("workload", 250, 1'b0, OUTER_PEAK, 1'b0, OUTER_ON);
        "overload": run_stream("overload", 0, 1'b1, OUTER_OPEN, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
        "directed": run_stream("directed", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
        "chase": run_stream("chase", 0, 1'b0, OUTER_OPEN, 1'b0, OUTER_NEVER, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
        "patches": run_stream("patches", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
        "queued": run_stream("queued", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b0, 9);
        "resume": run_stream("resume", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b1);
        "dense": run_stream("dense", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
        "toggle": run_stream("toggle", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_SAMPLE, 1'b1);
        "heavy": run_stream("heavy", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_SAMPLE, 1'b1, 1'b1);
        "cut": run_cut();
        "reset": run_reset();
        "frame_errors": run_frame_errors();
        "config": run_config();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase

      if (expected_responses.size() != 0) fail($sformatf("%s: configuration responses still expected at the end", tests[t]));
      if (longest_boundary < 0) $display("test %s: no block sent, so no boundary measured", tests[t]);
      else $display("test %s: longest boundary %0d cycles (period %0d)", tests[t], longest_boundary, longest_period);
      $display("test %s ends in cycle %0d, %0d failures so far", tests[t], cycle, failures);
    end

    finish_run();
  end

endmodule

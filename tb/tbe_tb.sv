`timescale 1ns / 1ps

module tbe_tb;

  localparam int STIM_WORDS = 131072;
  localparam int BEAT_WORDS = 131072;
  localparam int RECORD_WORDS = 131072;
  localparam int TILE_SLOTS = 8192;
  localparam real APB_PERIOD_NS = 20.0;
  // apb_pready may stay low for the partial cycle and the two synchroniser cycles after the APB reset
  localparam real APB_SYNC_NS = 3 * APB_PERIOD_NS;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam longint RUN_LIMIT = 400000;
  localparam int SHOWN_DIFFERENCES = 3;
  // after pwr_sw_good rises the partition reset is held for 16 cycles and the clamps for two more
  localparam int POWER_UP_CYCLES = 18;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_POWER = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_TILES = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5442_4501;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h020;

  localparam int FIRST_READ_ID = 0;
  localparam int FIRST_READ_UNMAPPED = 1;
  localparam int FIRST_WRITE_READ_ONLY = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          pwr_sw_en;
  wire          pwr_sw_good;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int unsigned board_fall_ns = 1500;

  tbe dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .pwr_sw_en     (pwr_sw_en),
    .pwr_sw_good   (pwr_sw_good),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tbe_tb_board board (
    .pwr_sw_en   (pwr_sw_en),
    .fall_ns     (board_fall_ns),
    .pwr_sw_good (pwr_sw_good)
  );

  string  test_name = "";
  string  case_dir = "tests/cases/";
  string  workload_case;
  real    period_ns = 7.142;
  bit     clocks_running = 1'b1;
  bit     failed = 1'b0;
  longint core_cycle = 0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, message, core_cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    while (clocks_running) begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // the offset keeps the APB edges off the core edges
  initial begin
    #3.7;
    while (clocks_running) begin
      #(APB_PERIOD_NS / 2.0);
      clk_apb = ~clk_apb;
    end
  end

  logic [31:0] random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // vectors
  logic [71:0]  stim_words [STIM_WORDS];
  logic [131:0] expect_words [RECORD_WORDS];
  logic [31:0]  meta_words [8];
  logic [64:0]  beat_data [BEAT_WORDS];
  logic [127:0] record_data [RECORD_WORDS];
  int           tile_beat_start [TILE_SLOTS];
  int           tile_beat_count [TILE_SLOTS];
  logic [2:0]   tile_ctrl [TILE_SLOTS];
  int           tile_record_start [TILE_SLOTS];
  int           tile_record_count [TILE_SLOTS];
  string        tile_label [TILE_SLOTS];
  int           tiles_loaded = 0;
  int           beats_loaded = 0;
  int           records_loaded = 0;

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(handle);
  endfunction

  function automatic void load_case(string name, output int first_tile, output int tile_count);
    string base;
    logic [2:0] ctrl;
    int beats_in_tile;
    int beats_in_case;
    int records_in_tile;
    int records_in_case;
    int tile;
    bit ended;

    base = {case_dir, name};
    require_file({base, ".stim.hex"});
    require_file({base, ".expect.hex"});
    require_file({base, ".meta.hex"});
    foreach (stim_words[i])
      stim_words[i] = {4'hf, 68'd0};
    foreach (expect_words[i])
      expect_words[i] = {1'b1, 131'd0};
    foreach (meta_words[i])
      meta_words[i] = 32'd0;
    $readmemh({base, ".stim.hex"}, stim_words);
    $readmemh({base, ".expect.hex"}, expect_words);
    $readmemh({base, ".meta.hex"}, meta_words);

    // stimulus
    first_tile = tiles_loaded;
    ctrl = 3'd0;
    beats_in_tile = 0;
    beats_in_case = 0;
    ended = 1'b0;
    for (int i = 0; i < STIM_WORDS && !ended; i++) begin
      case (stim_words[i][71:68])
        4'd15: ended = 1'b1;
        4'd1: ctrl = stim_words[i][2:0];
        4'd0: begin
          if (beats_loaded >= BEAT_WORDS || tiles_loaded >= TILE_SLOTS)
            fail($sformatf("%s is larger than the bench tables", name));
          if (beats_in_tile == 0) begin
            tile_beat_start[tiles_loaded] = beats_loaded;
            tile_ctrl[tiles_loaded] = ctrl;
          end
          beat_data[beats_loaded] = stim_words[i][64:0];
          beats_loaded++;
          beats_in_tile++;
          beats_in_case++;
          // tlast ends a tile only on the second beat of an edge
          if (stim_words[i][64] && beats_in_tile % 2 == 0) begin
            tile_beat_count[tiles_loaded] = beats_in_tile;
            tile_label[tiles_loaded] = $sformatf("%s tile %0d", name, tiles_loaded - first_tile);
            tiles_loaded++;
            beats_in_tile = 0;
          end
        end
        default: fail($sformatf("%s.stim.hex word %0d has kind %0d", name, i, stim_words[i][71:68]));
      endcase
    end
    if (!ended)
      fail($sformatf("%s.stim.hex has no end word", name));
    if (beats_in_tile != 0)
      fail($sformatf("%s.stim.hex ends inside a tile", name));
    tile_count = tiles_loaded - first_tile;

    // expected records
    tile = first_tile;
    records_in_tile = 0;
    records_in_case = 0;
    ended = 1'b0;
    for (int i = 0; i < RECORD_WORDS && !ended; i++) begin
      if (expect_words[i][131]) begin
        ended = 1'b1;
      end else begin
        if (records_loaded >= RECORD_WORDS)
          fail($sformatf("%s is larger than the bench tables", name));
        if (records_in_tile == 0)
          tile_record_start[tile] = records_loaded;
        record_data[records_loaded] = expect_words[i][127:0];
        records_loaded++;
        records_in_tile++;
        records_in_case++;
        if (expect_words[i][128] != expect_words[i][120])
          fail($sformatf("%s.expect.hex word %0d: tlast and end-of-tile flag differ", name, i));
        if (expect_words[i][128]) begin
          tile_record_count[tile] = records_in_tile;
          tile++;
          records_in_tile = 0;
        end
      end
    end
    if (!ended || records_in_tile != 0)
      fail($sformatf("%s.expect.hex does not end after an end-of-tile record", name));
    if (tile - first_tile != tile_count)
      fail($sformatf("%s: %0d tiles in the stimulus, %0d in the expected records",
                     name, tile_count, tile - first_tile));

    if (meta_words[0] != tile_count || meta_words[1] != records_in_case || meta_words[4] != beats_in_case)
      fail($sformatf("%s.meta.hex disagrees with the vectors (tiles %0d/%0d, records %0d/%0d, beats %0d/%0d)",
                     name, meta_words[0], tile_count, meta_words[1], records_in_case, meta_words[4], beats_in_case));
  endfunction

  function automatic bit all_angle(int tile);
    return tile_ctrl[tile][2] == 1'b0;
  endfunction

  function automatic string show_record(logic [127:0] record);
    return $sformatf("y %05h-%05h bottom %05h-%05h top %05h-%05h flags %02h",
                     record[19:0], record[39:20], record[59:40], record[79:60],
                     record[99:80], record[119:100], record[127:120]);
  endfunction

  // sorting on this order lists the differences from the lowest band up
  function automatic logic [127:0] band_order(logic [127:0] record);
    return {record[19:0], record[39:20], record[59:40], record[79:60], record[99:80], record[119:100], record[127:120]};
  endfunction

  function automatic logic [127:0] record_order(logic [127:0] key);
    return {key[7:0], key[27:8], key[47:28], key[67:48], key[87:68], key[107:88], key[127:108]};
  endfunction

  // output checker
  int           expected_tiles [$];
  logic [127:0] got_records [$];
  int           tiles_received = 0;
  int           tiles_since_reset = 0;
  int           errors_since_reset = 0;
  int           beats_accepted = 0;
  int           records_accepted = 0;
  longint       last_progress_cycle = 0;
  longint       first_input_cycle = -1;
  longint       last_output_cycle = 0;
  int           held_tile = -1;
  bit           held_released = 1'b0;

  function automatic void check_tile(int tile);
    logic [127:0] expected [$];
    logic [127:0] got [$];
    logic [127:0] end_record;
    string        missing_lines;
    string        extra_lines;
    int           missing;
    int           extra;
    int           i;
    int           j;

    end_record = record_data[tile_record_start[tile] + tile_record_count[tile] - 1];

    // the receiver discards the records of a tile that ends with an error
    if (end_record[122:121] != 2'b00) begin
      if (got_records[$] !== end_record)
        fail($sformatf("%s: end-of-tile record\n  got      %s\n  expected %s",
                       tile_label[tile], show_record(got_records[$]), show_record(end_record)));
      return;
    end

    for (int k = 0; k < tile_record_count[tile]; k++)
      expected.push_back(band_order(record_data[tile_record_start[tile] + k]));
    foreach (got_records[k])
      got.push_back(band_order(got_records[k]));
    expected.sort();
    got.sort();

    missing = 0;
    extra = 0;
    missing_lines = "";
    extra_lines = "";
    i = 0;
    j = 0;
    while (i < expected.size() || j < got.size()) begin
      if (j >= got.size() || (i < expected.size() && expected[i] < got[j])) begin
        if (missing < SHOWN_DIFFERENCES)
          missing_lines = {missing_lines, "\n  missing ", show_record(record_order(expected[i]))};
        missing++;
        i++;
      end else if (i >= expected.size() || got[j] < expected[i]) begin
        if (extra < SHOWN_DIFFERENCES)
          extra_lines = {extra_lines, "\n  extra   ", show_record(record_order(got[j]))};
        extra++;
        j++;
      end else begin
        i++;
        j++;
      end
    end
    if (missing != 0 || extra != 0)
      fail($sformatf("%s: %0d of %0d records missing, %0d extra%s%s",
                     tile_label[tile], missing, expected.size(), extra, missing_lines, extra_lines));
  endfunction

  // a tile sent during a power transition, whose start waits for the end of it
  int     transition_tile = -1;
  bit     transition_up = 1'b0;
  longint good_rise_cycle = 0;

  function automatic void take_record(logic [127:0] record, logic last);
    int tile;
    last_progress_cycle = core_cycle;
    last_output_cycle = core_cycle;
    records_accepted++;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("record with no tile outstanding: %s", show_record(record)));
      return;
    end
    if (last !== record[120])
      fail($sformatf("%s: m_axis_tlast %b on record %s", tile_label[expected_tiles[0]], last, show_record(record)));
    if (expected_tiles[0] == transition_tile) begin
      if (transition_up && (pwr_sw_good !== 1'b1 || core_cycle < good_rise_cycle + POWER_UP_CYCLES))
        fail($sformatf("%s sent a record during the power-up", tile_label[transition_tile]));
      if (!transition_up && pwr_sw_good !== 1'b0)
        fail($sformatf("%s sent a record before pwr_sw_good fell in the power-down", tile_label[transition_tile]));
    end
    got_records.push_back(record);
    if (last === 1'b1) begin
      tile = expected_tiles.pop_front();
      check_tile(tile);
      got_records.delete();
      tiles_received++;
      tiles_since_reset++;
      if (record[122:121] != 2'b00)
        errors_since_reset++;
      if (tile == held_tile && !held_released)
        fail($sformatf("%s completed while the splitter was off", tile_label[tile]));
    end
  endfunction

  // core monitor
  int  core_reset_cycles = 0;
  bit  reset_acted = 1'b0;
  int  ready_mode = READY_LOW;
  int  ready_burst = 0;
  int  ready_percent = 100;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (rst_core_n !== 1'b1) begin
      core_reset_cycles++;
      if (core_reset_cycles >= 2) begin
        reset_acted = 1'b1;
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high during the core reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid high during the core reset");
        if (pwr_sw_en !== 1'b0)
          fail("pwr_sw_en high during the core reset");
      end
    end else begin
      core_reset_cycles = 0;
      if (reset_acted) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready)
          take_record(m_axis_tdata, m_axis_tlast);
        if (expected_tiles.size() == 0)
          last_progress_cycle = core_cycle;
        if (core_cycle - last_progress_cycle > PROGRESS_LIMIT)
          fail($sformatf("no stream progress for %0d cycles with %0d tiles outstanding (%s)",
                         PROGRESS_LIMIT, expected_tiles.size(), tile_label[expected_tiles[0]]));
      end
    end
    if (core_cycle > RUN_LIMIT)
      fail("run watchdog");

    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_LOW: m_axis_tready <= 1'b0;
      default: begin
        if (ready_burst == 0) begin
          ready_burst = 8 + next_random() % 56;
          case (next_random() % 3)
            0: ready_percent = 95;
            1: ready_percent = 50;
            default: ready_percent = 10;
          endcase
        end
        ready_burst--;
        m_axis_tready <= next_random() % 100 < ready_percent;
      end
    endcase
  end

  // power board checks
  bit power_requested = 1'b0;
  bit good_seen_low = 1'b1;

  always @(negedge pwr_sw_good)
    good_seen_low = 1'b1;

  always @(posedge pwr_sw_good)
    good_rise_cycle = core_cycle;

  always @(posedge pwr_sw_en) begin
    if (reset_acted) begin
      if (!power_requested)
        fail("pwr_sw_en rose with the splitter request at 0");
      if (!good_seen_low)
        fail("pwr_sw_en rose before pwr_sw_good fell after the last power-down");
      held_released = 1'b1;
    end
  end

  always @(negedge pwr_sw_en) begin
    if (reset_acted) begin
      if (power_requested && rst_core_n === 1'b1)
        fail("pwr_sw_en fell with the splitter request at 1");
      good_seen_low = pwr_sw_good !== 1'b1;
    end
  end

  // APB master, one access at a time in request order
  realtime    apb_release_time = 0.0;
  int         apb_ticket_next = 0;
  int         apb_ticket_serving = 0;
  logic [2:0] ctrl_register = 3'd0;

  task automatic apb_acquire();
    int ticket;
    ticket = apb_ticket_next;
    apb_ticket_next++;
    wait (apb_ticket_serving == ticket);
  endtask

  task automatic apb_release();
    apb_ticket_serving++;
  endtask

  // the master drives on the falling edge and samples on the rising edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1) begin
      if ($realtime > apb_release_time + APB_SYNC_NS)
        fail($sformatf("apb_pready low at 0x%03h with the register domain out of reset", address));
      @(posedge clk_apb);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic void check_response(bit write, logic [11:0] address, logic [31:0] read_data,
                                         logic error, bit error_expected);
    string access;
    access = "read";
    if (write)
      access = "write";
    if (error !== error_expected)
      fail($sformatf("%s at 0x%03h: apb_pslverr %b, expected %b", access, address, error, error_expected));
    if (!write && error_expected && read_data !== 32'd0)
      fail($sformatf("read at 0x%03h completed with an error and returned 0x%08h", address, read_data));
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit error_expected, output logic [31:0] read_data);
    logic error;
    apb_acquire();
    apb_transfer(write, address, data, read_data, error);
    apb_release();
    check_response(write, address, read_data, error, error_expected);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, 1'b0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address, value, mask));
  endtask

  // a copy between the domains lands within 10 core cycles plus 10 APB cycles
  task automatic wait_copy();
    repeat (10) @(posedge clk_apb);
    repeat (11) @(posedge clk_core);
  endtask

  task automatic wait_round_trip();
    wait_copy();
    wait_copy();
  endtask

  int ctrl_writes_behind_tiles = 0;

  task automatic ensure_ctrl(input logic [2:0] value);
    if (ctrl_register != value) begin
      if (expected_tiles.size() != 0)
        ctrl_writes_behind_tiles++;
      apb_write(ADDRESS_CTRL, {29'd0, value});
      ctrl_register = value;
      wait_copy();
    end
  endtask

  // power sequence
  function automatic int power_rank(bit up, int state);
    if (up) begin
      case (state)
        6: return 0;
        0: return 1;
        1: return 2;
        2: return 3;
        3: return 4;
        4: return 5;
        default: return -1;
      endcase
    end
    case (state)
      4: return 0;
      5: return 1;
      6: return 2;
      0: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic string sequence_name(bit up);
    if (up)
      return "power-up";
    return "power-down";
  endfunction

  function automatic void check_status(logic [31:0] status);
    int state;
    state = int'(status[2:0]);
    if (state == 7)
      fail("STATUS reports power state 7");
    if (state == 4 && status[4:3] != 2'b11)
      fail($sformatf("STATUS 0x%08h: power state 4 without splitter on and pwr_sw_good", status));
    if ((state <= 3 || state == 6) && status[3])
      fail($sformatf("STATUS 0x%08h: splitter on in power state %0d", status, state));
  endfunction

  task automatic poll_power(input bit up, input int stop_state);
    logic [31:0] status;
    int          rank;
    int          previous_rank;
    int          last_state;
    string       seen;
    realtime     deadline;

    previous_rank = 0;
    last_state = -1;
    seen = "";
    deadline = $realtime + (board_fall_ns + 4000) * 1.0;
    forever begin
      apb_read(ADDRESS_STATUS, status);
      check_status(status);
      rank = power_rank(up, int'(status[2:0]));
      if (rank < 0)
        fail($sformatf("power state %0d during a %s", status[2:0], sequence_name(up)));
      if (rank < previous_rank)
        fail($sformatf("power state went back to %0d during a %s", status[2:0], sequence_name(up)));
      previous_rank = rank;
      if (int'(status[2:0]) != last_state)
        seen = {seen, $sformatf(" %0d", status[2:0])};
      last_state = int'(status[2:0]);
      if (int'(status[2:0]) == stop_state)
        break;
      if ($realtime > deadline)
        fail($sformatf("%s stuck, states seen%s", sequence_name(up), seen));
    end
    $display("%s states seen%s", sequence_name(up), seen);
  endtask

  task automatic power_on();
    apb_write(ADDRESS_POWER, 32'd1);
    power_requested = 1'b1;
    poll_power(1'b1, 4);
    if (pwr_sw_en !== 1'b1)
      fail("splitter on with pwr_sw_en low");
  endtask

  task automatic power_off(input int stop_state);
    apb_write(ADDRESS_POWER, 32'd0);
    power_requested = 1'b0;
    poll_power(1'b0, stop_state);
  endtask

  // input driver
  logic [64:0] input_queue [$];
  int          input_gap = 0;
  int          tile_first_beat = -1;
  bit          input_gaps = 1'b0;
  bit          driver_abort = 1'b0;
  bit          driver_running = 1'b0;
  bit          tile_start_blocked = 1'b0;
  bit          tile_setup = 1'b0;
  bit          hold_last_beat = 1'b0;
  bit          hold_second_beat = 1'b0;
  bit          holding_beat = 1'b0;

  // driven from an always block, because Verilator runs nonblocking assignments in initial code as blocking
  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1 && rst_core_n === 1'b1 && reset_acted) begin
      void'(input_queue.pop_front());
      beats_accepted++;
      last_progress_cycle = core_cycle;
      if (first_input_cycle < 0)
        first_input_cycle = core_cycle;
      if (input_gaps && next_random() % 4 == 0)
        input_gap = 1 + next_random() % 6;
    end
    if (input_queue.size() != 0 && input_gap == 0) begin
      s_axis_tdata <= input_queue[0][63:0];
      s_axis_tlast <= input_queue[0][64];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
      if (input_gap > 0)
        input_gap--;
    end
  end

  function automatic bit first_beat_pending();
    return tile_first_beat >= 0 && beats_accepted <= tile_first_beat;
  endfunction

  task automatic wait_input_empty();
    while (input_queue.size() != 0 && !driver_abort)
      @(posedge clk_core);
  endtask

  task automatic send_tile(input int tile);
    int held;
    while (tile_start_blocked && !driver_abort)
      @(posedge clk_core);
    tile_setup = 1'b1;
    if (tile_ctrl[tile] != ctrl_register) begin
      wait_input_empty();
      if (!driver_abort)
        ensure_ctrl(tile_ctrl[tile]);
    end
    if (driver_abort) begin
      tile_setup = 1'b0;
      return;
    end
    expected_tiles.push_back(tile);
    tile_first_beat = beats_accepted + input_queue.size();
    tile_setup = 1'b0;
    held = -1;
    if (hold_second_beat)
      held = 1;
    if (hold_last_beat)
      held = tile_beat_count[tile] - 1;
    for (int offset = 0; offset < tile_beat_count[tile] && !driver_abort; offset++) begin
      if (offset == held) begin
        holding_beat = 1'b1;
        wait (!(hold_second_beat || hold_last_beat) || driver_abort);
        holding_beat = 1'b0;
        if (driver_abort)
          break;
      end
      input_queue.push_back(beat_data[tile_beat_start[tile] + offset]);
    end
  endtask

  task automatic send_tiles(input int first, input int count);
    driver_running = 1'b1;
    for (int tile = first; tile < first + count && !driver_abort; tile++)
      send_tile(tile);
    wait_input_empty();
    driver_running = 1'b0;
  endtask

  task automatic wait_tiles(input int target);
    wait (tiles_since_reset >= target);
  endtask

  task automatic send_and_check(input int tile);
    int target;
    target = tiles_since_reset + 1;
    send_tile(tile);
    wait_tiles(target);
  endtask

  function automatic int find_tile(int first, int count, bit want_all_angle, int skip);
    for (int tile = first; tile < first + count; tile++) begin
      if (all_angle(tile) == want_all_angle) begin
        if (skip == 0)
          return tile;
        skip--;
      end
    end
    if (want_all_angle)
      fail("case has too few all-angle tiles");
    else
      fail("case has too few Manhattan tiles");
    return first;
  endfunction

  function automatic bit any_all_angle(int first, int count);
    for (int tile = first; tile < first + count; tile++)
      if (all_angle(tile))
        return 1'b1;
    return 1'b0;
  endfunction

  // resets
  // The release falls inside a clk_apb cycle, so apb_pready is low at the first three rising edges after it
  // (that partial cycle and the two synchroniser cycles) and high from the fourth on. The value an edge sees
  // is read just after the edge before it, away from the update.
  task automatic check_ready_release();
    #1.0;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      if (apb_pready !== (edge_number == 4))
        fail($sformatf("apb_pready %b at clk_apb rising edge %0d after the APB reset", apb_pready, edge_number));
      @(posedge clk_apb);
      #(APB_PERIOD_NS / 4.0);
    end
  endtask

  int apb_edges_after_release = 0;

  always @(posedge clk_apb)
    apb_edges_after_release = rst_apb_n === 1'b1 ? apb_edges_after_release + 1 : 0;

  // set up at the second rising edge of clk_apb after the release, while the
  // register domain's reset synchroniser still holds it in reset
  task automatic apb_first_access(input int kind);
    logic [31:0] data;
    logic        error;
    logic [11:0] address;
    bit          write;

    write = kind == FIRST_WRITE_READ_ONLY;
    address = kind == FIRST_READ_UNMAPPED ? ADDRESS_UNMAPPED : ADDRESS_ID;
    @(posedge clk_apb);
    #(APB_PERIOD_NS / 4.0);
    if (apb_edges_after_release != 1)
      fail($sformatf("bench: first APB access set up %0d edges after the release", apb_edges_after_release + 1));
    apb_transfer(write, address, 32'hffff_ffff, data, error);
    check_response(write, address, data, error, kind != FIRST_READ_ID);
    if (kind == FIRST_READ_ID && data !== ID_VALUE)
      fail($sformatf("first access after the APB reset read ID as 0x%08h", data));
  endtask

  task automatic apb_reset_pulse();
    @(posedge clk_apb);
    #7.0;
    rst_apb_n = 1'b0;
    ctrl_register = 3'd0;
    repeat (3) @(posedge clk_apb);
    // released after the falling edge, so the next access is presented in the first whole cycle
    #13.0;
    if (apb_psel !== 1'b0)
      fail("bench: APB access during the APB reset");
    rst_apb_n = 1'b1;
    apb_release_time = $realtime;
    fork
      check_ready_release();
    join_none
  endtask

  // each kind of first access after power-on runs in one test
  function automatic int power_on_access();
    case (test_name)
      "reset_apb": return FIRST_READ_UNMAPPED;
      "registers": return FIRST_WRITE_READ_ONLY;
      default: return FIRST_READ_ID;
    endcase
  endfunction

  task automatic start_run();
    repeat (10) @(posedge clk_core);
    @(posedge clk_apb);
    #6.3;
    rst_apb_n = 1'b1;
    apb_release_time = $realtime;
    fork
      check_ready_release();
    join_none
    fork
      begin
        apb_acquire();
        apb_first_access(power_on_access());
        apb_release();
      end
      begin
        @(posedge clk_core);
        #(period_ns * 0.4);
        rst_core_n = 1'b1;
      end
    join
    wait_round_trip();
  endtask

  task automatic check_tiles_register();
    wait_round_trip();
    expect_register(ADDRESS_TILES, 32'hffff_ffff, {errors_since_reset[15:0], tiles_since_reset[15:0]}, "TILES");
  endtask

  task automatic end_run(input string summary);
    // late records from the design fail in the checker
    repeat (64) @(posedge clk_core);
    if (expected_tiles.size() != 0 || got_records.size() != 0)
      fail("bench: records left over at the end of the run");
    check_tiles_register();
    $display("%s: %0d tiles, %0d records, %0d input beats, %0d core cycles",
             summary, tiles_received, records_accepted, beats_accepted, core_cycle);
    if (!failed)
      $display("BENCH PASS");
    // no $finish, so the pass line stays the last line of the run
    clocks_running = 1'b0;
  endtask

  // runs
  task automatic run_stream(input string name, input int ready, input bit gaps, output int unsigned sum_t);
    int first;
    int count;
    int target;

    load_case(name, first, count);
    sum_t = meta_words[2];
    if (any_all_angle(first, count) && !power_requested)
      power_on();
    ready_mode = ready;
    input_gaps = gaps;
    first_input_cycle = -1;
    target = tiles_since_reset + count;
    fork
      send_tiles(first, count);
    join_none
    wait_tiles(target);
  endtask

  function automatic real throughput(int unsigned sum_t);
    return 100.0 * sum_t / (last_output_cycle - first_input_cycle + 1);
  endfunction

  task automatic test_manhattan_off();
    int first;
    int count;
    int small_first;
    int small_count;
    int tile;

    load_case("manhattan", first, count);
    if (any_all_angle(first, count))
      fail("case manhattan holds an all-angle tile");
    ready_mode = READY_HIGH;
    send_tiles(first, count);
    wait_tiles(count);
    expect_register(ADDRESS_STATUS, 32'h0000_000f, 32'h0000_0000, "STATUS with the splitter never on");

    load_case("small", small_first, small_count);
    tile = find_tile(small_first, small_count, 1'b1, 0);
    held_tile = tile;
    held_released = 1'b0;
    send_tile(tile);
    repeat (1500) @(posedge clk_core);
    if (got_records.size() != 0)
      fail($sformatf("%s sent records while the splitter was off", tile_label[tile]));
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_0060, "STATUS with a tile waiting for the splitter");
    power_on();
    wait_tiles(count + 1);
  endtask

  task automatic test_power();
    int first;
    int count;
    int tile;
    int target;
    logic [31:0] data;

    board_fall_ns = 3000;
    load_case("small", first, count);
    ready_mode = READY_HIGH;
    power_on();
    send_and_check(first);
    send_and_check(first + (1 % count));

    // power-down requested during a tile
    tile = find_tile(first, count, 1'b1, 0);
    target = tiles_since_reset + 1;
    hold_last_beat = 1'b1;
    fork
      send_tile(tile);
    join_none
    wait (holding_beat);
    wait_input_empty();
    repeat (64) @(posedge clk_core);
    apb_write(ADDRESS_POWER, 32'd0);
    power_requested = 1'b0;
    wait_round_trip();
    repeat (8) @(posedge clk_core);
    expect_register(ADDRESS_STATUS, 32'h0000_0007, 32'h0000_0005, "STATUS during the tile after POWER = 0");
    if (pwr_sw_en !== 1'b1)
      fail("pwr_sw_en fell before the tile ended");
    hold_last_beat = 1'b0;
    wait_tiles(target);
    poll_power(1'b0, 6);

    // power-up requested while pwr_sw_good is still high
    if (pwr_sw_good !== 1'b1)
      fail("bench: pwr_sw_good fell before the power-up request");
    power_on();
    send_and_check(find_tile(first, count, 1'b1, 0));
    send_and_check(first + (2 % count));

    // Manhattan tiles sent during a power-down and a power-up start only after them
    board_fall_ns = 8000;
    power_off(6);
    transition_tile = find_tile(first, count, 1'b0, 0);
    transition_up = 1'b0;
    send_and_check(transition_tile);
    board_fall_ns = 3000;
    transition_up = 1'b1;
    target = tiles_since_reset + 1;
    apb_write(ADDRESS_POWER, 32'd1);
    power_requested = 1'b1;
    wait (pwr_sw_en === 1'b1);
    fork
      send_tile(transition_tile);
    join_none
    poll_power(1'b1, 4);
    wait_tiles(target);
    transition_tile = -1;

    // APB resets in the middle of a power-down
    power_off(6);
    apb_acquire();
    apb_reset_pulse();
    apb_first_access(FIRST_READ_ID);
    begin
      logic error;
      apb_transfer(1'b0, ADDRESS_CTRL, 32'd0, data, error);
      check_response(1'b0, ADDRESS_CTRL, data, error, 1'b0);
    end
    apb_release();
    if (data !== 32'd0)
      fail($sformatf("CTRL reads 0x%08h after the APB reset", data));
    wait_round_trip();
    expect_register(ADDRESS_POWER, 32'h0000_0001, 32'h0000_0000, "POWER after the APB reset in a power-down");
    apb_read(ADDRESS_STATUS, data);
    check_status(data);
    if (data[2:0] != 6 && data[2:0] != 0)
      fail($sformatf("power state %0d after the APB reset in a power-down", data[2:0]));
    if (pwr_sw_en !== 1'b0)
      fail("pwr_sw_en high after the APB reset in a power-down");

    tile = find_tile(first, count, 1'b1, 0);
    target = tiles_since_reset + 1;
    held_tile = tile;
    held_released = 1'b0;
    fork
      send_tile(tile);
    join_none
    repeat (60) @(posedge clk_core);
    while (first_beat_pending())
      @(posedge clk_core);
    if (pwr_sw_good !== 1'b1)
      fail("bench: pwr_sw_good fell before the second power-up request");
    apb_write(ADDRESS_POWER, 32'd1);
    power_requested = 1'b1;
    // an APB reset may drop a write still crossing, so the request must reach the core first
    wait_copy();
    apb_acquire();
    apb_reset_pulse();
    apb_release();
    wait_round_trip();
    expect_register(ADDRESS_POWER, 32'h0000_0001, 32'h0000_0001, "POWER after the APB reset with a power-up pending");
    poll_power(1'b1, 4);
    wait_tiles(target);
    send_and_check(first + (3 % count));
  endtask

  task automatic test_reset_core();
    int first;
    int count;
    int restart;
    int resent;
    int accepted_before;
    realtime released;
    logic [31:0] data;

    load_case("random", first, count);
    power_on();
    ready_mode = READY_HIGH;
    fork
      send_tiles(first, count);
    join_none
    wait (tiles_received >= (count + 2) / 3);
    for (int i = 0; i < 2000 && driver_running && !(input_queue.size() != 0 && beats_accepted > tile_first_beat); i++)
      @(posedge clk_core);
    if (expected_tiles.size() == 0)
      fail("bench: no tile in flight at the core reset");
    restart = expected_tiles[0];
    resent = first + count - restart;

    @(posedge clk_core);
    #(period_ns * 0.3);
    driver_abort = 1'b1;
    power_requested = 1'b0;
    rst_core_n = 1'b0;
    input_queue.delete();
    tile_first_beat = -1;
    expected_tiles.delete();
    got_records.delete();
    tiles_since_reset = 0;
    errors_since_reset = 0;
    $display("core reset with %s in flight, resending %0d tiles", tile_label[restart], resent);
    repeat (12) @(posedge clk_core);
    wait (!driver_running);
    driver_abort = 1'b0;
    ensure_ctrl(tile_ctrl[restart]);

    @(posedge clk_core);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    released = $realtime;
    accepted_before = beats_accepted;
    fork
      send_tiles(restart, resent);
    join_none

    // reset synchroniser, then the first configuration copy
    while (beats_accepted == accepted_before && $realtime - released < 14 * period_ns + 10 * APB_PERIOD_NS)
      @(posedge clk_core);
    @(posedge clk_core);
    if (beats_accepted == accepted_before)
      fail("first beat after the core reset not accepted within the configuration copy time");

    wait_round_trip();
    expect_register(ADDRESS_POWER, 32'h0000_0001, 32'h0000_0000, "POWER after the core reset");
    apb_read(ADDRESS_STATUS, data);
    check_status(data);
    if (data[3])
      fail("splitter on after the core reset");
    power_on();
    wait_tiles(resent);
  endtask

  task automatic apb_reset_check(input bit write_first);
    logic [31:0] data;
    logic        error;
    logic [2:0]  restore;

    tile_start_blocked = 1'b1;
    while (tile_setup || first_beat_pending())
      @(posedge clk_core);
    restore = ctrl_register;
    apb_acquire();
    apb_reset_pulse();
    if (write_first) begin
      apb_transfer(1'b1, ADDRESS_CTRL, {29'd0, restore}, data, error);
      check_response(1'b1, ADDRESS_CTRL, data, error, 1'b0);
    end else begin
      apb_transfer(1'b0, ADDRESS_CTRL, 32'd0, data, error);
      check_response(1'b0, ADDRESS_CTRL, data, error, 1'b0);
      if (data !== 32'd0)
        fail($sformatf("CTRL reads 0x%08h after the APB reset", data));
      apb_transfer(1'b1, ADDRESS_CTRL, {29'd0, restore}, data, error);
      check_response(1'b1, ADDRESS_CTRL, data, error, 1'b0);
    end
    ctrl_register = restore;
    apb_release();
    expect_register(ADDRESS_CTRL, 32'hffff_ffff, {29'd0, restore}, "CTRL written after the APB reset");
    wait_copy();
    tile_start_blocked = 1'b0;

    wait_round_trip();
    expect_register(ADDRESS_POWER, 32'h0000_0001, 32'h0000_0001, "POWER after the APB reset");
    apb_read(ADDRESS_STATUS, data);
    check_status(data);
    if (data[2:0] != 4)
      fail($sformatf("power state %0d after the APB reset", data[2:0]));
    if (pwr_sw_en !== 1'b1)
      fail("pwr_sw_en low after the APB reset");
  endtask

  task automatic test_reset_apb();
    int first;
    int count;

    for (int kind = FIRST_READ_ID; kind <= FIRST_WRITE_READ_ONLY; kind++) begin
      apb_acquire();
      apb_reset_pulse();
      apb_first_access(kind);
      apb_release();
    end
    wait_round_trip();
    expect_register(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID after the quiet APB resets");

    load_case("random", first, count);
    power_on();
    ready_mode = READY_HIGH;
    fork
      send_tiles(first, count);
    join_none
    wait (tiles_received >= (count + 3) / 4);
    for (int i = 0; i < 2000 && ctrl_register == 3'd0 && driver_running; i++)
      @(posedge clk_core);
    if (expected_tiles.size() == 0)
      fail("bench: no tile in flight at the first APB reset");
    $display("APB reset with CTRL %0d and %0d tiles in flight", ctrl_register, expected_tiles.size());
    apb_reset_check(1'b0);
    wait (tiles_received >= (2 * count + 2) / 3);
    if (expected_tiles.size() == 0)
      fail("bench: no tile in flight at the second APB reset");
    apb_reset_check(1'b1);
    wait_tiles(count);
  endtask

  task automatic test_registers();
    int first;
    int count;
    int stalled;
    int tile;
    int target;
    logic [31:0] data;
    logic [11:0] unmapped [5] = '{12'h014, 12'h018, 12'h100, 12'h800, 12'hffc};

    // reset values
    expect_register(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(ADDRESS_CTRL, 32'hffff_ffff, 32'd0, "CTRL reset value");
    expect_register(ADDRESS_POWER, 32'hffff_ffff, 32'd0, "POWER reset value");
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_0040, "STATUS after reset");
    expect_register(ADDRESS_TILES, 32'hffff_ffff, 32'd0, "TILES reset value");
    for (int low = 1; low < 4; low++)
      expect_register(ADDRESS_ID | 12'(low), 32'hffff_ffff, ID_VALUE, "ID with apb_paddr[1:0] set");

    // errors
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'd0, 1'b1, data);
      apb_access(1'b1, unmapped[i], 32'hffff_ffff, 1'b1, data);
    end
    apb_access(1'b1, ADDRESS_ID, 32'h0, 1'b1, data);
    apb_access(1'b1, ADDRESS_STATUS, 32'h0000_007f, 1'b1, data);
    apb_access(1'b1, ADDRESS_TILES, 32'hffff_ffff, 1'b1, data);
    expect_register(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_CTRL, 32'hffff_ffff, 32'd0, "CTRL after writes elsewhere");
    wait_round_trip();
    expect_register(ADDRESS_POWER, 32'hffff_ffff, 32'd0, "POWER after writes elsewhere");
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_0040, "STATUS after a write");
    expect_register(ADDRESS_TILES, 32'hffff_ffff, 32'd0, "TILES after a write");
    if (pwr_sw_en !== 1'b0)
      fail("pwr_sw_en high after writes to unmapped and read-only addresses");

    // CTRL
    for (int value = 0; value < 8; value++) begin
      apb_write(ADDRESS_CTRL, value);
      expect_register(ADDRESS_CTRL, 32'h0000_0007, value, "CTRL read back");
    end
    apb_write(ADDRESS_CTRL | 12'h003, 32'd5);
    expect_register(ADDRESS_CTRL | 12'h002, 32'h0000_0007, 32'd5, "CTRL with apb_paddr[1:0] set");
    ctrl_register = 3'd5;

    // POWER and STATUS
    power_on();
    expect_register(ADDRESS_POWER, 32'h0000_0001, 32'd1, "POWER after power-up");
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_005c, "STATUS with the splitter on");

    // tiles queued behind a blocked output while CTRL changes
    load_case("random", first, count);
    ready_mode = READY_LOW;
    fork
      send_tiles(first, count);
    join_none
    stalled = 0;
    while (driver_running && stalled < 300) begin
      int seen;
      seen = beats_accepted;
      @(posedge clk_core);
      stalled = beats_accepted == seen ? stalled + 1 : 0;
    end
    wait_round_trip();
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_007c, "STATUS with tiles queued");
    ready_mode = READY_HIGH;
    wait_tiles(count);
    if (ctrl_writes_behind_tiles == 0)
      fail("bench: no CTRL write while tiles were queued");
    wait_round_trip();
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_005c, "STATUS after the tiles");
    check_tiles_register();

    // a tile with only its first beat accepted
    tile = find_tile(first, count, 1'b1, 0);
    target = tiles_since_reset + 1;
    hold_second_beat = 1'b1;
    fork
      send_tile(tile);
    join_none
    wait (holding_beat);
    wait_input_empty();
    wait_round_trip();
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_007c, "STATUS with the first beat of a tile accepted");
    hold_second_beat = 1'b0;
    wait_tiles(target);
    wait_round_trip();
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_005c, "STATUS after the tile");

    // power-down while idle
    power_off(0);
    expect_register(ADDRESS_POWER, 32'h0000_0001, 32'd0, "POWER after power-down");
    expect_register(ADDRESS_STATUS, 32'h0000_007f, 32'h0000_0040, "STATUS after power-down");
  endtask

  initial begin
    int unsigned sum_t;
    real figure;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    start_run();

    case (test_name)
      // +case=NAME runs another peak-workload case the same way (default: workload)
      "workload": begin
        if (!$value$plusargs("case=%s", workload_case))
          workload_case = "workload";
        run_stream(workload_case, READY_HIGH, 1'b0, sum_t);
        figure = throughput(sum_t);
        if (!failed) begin
          $display("FIGURE cycles %0d", last_output_cycle - first_input_cycle + 1);
          $display("FIGURE throughput_pct %0.2f", figure);
        end
      end
      "wide": begin
        run_stream("wide", READY_HIGH, 1'b0, sum_t);
        figure = throughput(sum_t);
        if (!failed)
          $display("FIGURE wide_throughput_pct %0.2f", figure);
        run_stream("storage", READY_HIGH, 1'b0, sum_t);
      end
      "gridcross": begin
        run_stream("gridcross", READY_HIGH, 1'b0, sum_t);
        run_stream("predict", READY_HIGH, 1'b0, sum_t);
      end
      "octagon", "random", "overflow":
        run_stream(test_name, READY_HIGH, 1'b0, sum_t);
      "backpressure":
        run_stream("random", READY_RANDOM, 1'b1, sum_t);
      "manhattan_off":
        test_manhattan_off();
      "power":
        test_power();
      "reset_core":
        test_reset_core();
      "reset_apb":
        test_reset_apb();
      "registers":
        test_registers();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    end_run(test_name);
  end

endmodule

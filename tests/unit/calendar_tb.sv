// Calendar switch unit testbench

module calendar_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RELEASE_EDGE = 40;
  localparam int SLOTS = 40;
  localparam int LANES = 8;
  // Shorten the multiframe to eight overhead pairs, one calendar round each. The units only see the tags.
  localparam int MF_OVERHEADS = 8;
  // The group calendars follow an input within six quarter-rate cycles
  localparam int SETTLE_CYCLES = 24;
  // A rebuild of the five parts takes five quarter-rate cycles, so a change that no other follows as soon
  // reaches every copy made 26 core cycles or more after it, and none made 4 or fewer after it
  localparam int REBUILD_CYCLES = 20;
  localparam int NEW_BY_CYCLES = 26;
  localparam int OLD_UNTIL_CYCLES = 4;
  // gcal_ready rises at the first copy of the tables after a whole rebuild, so no later than this after
  // the inputs become usable and after the last table input changed
  localparam int READY_USABLE_CYCLES = 40;
  localparam int READY_CHANGE_CYCLES = 24;
  // Sweep the change over every even offset from this many core cycles before the multiframe start reaches
  // the deinterleaver to this many after it
  localparam int LAST_OFFSET = 40;
  localparam int FIRST_OFFSET = -8;
  localparam logic [7:0] MAGIC = 8'hA5;

  // Clocks, edges aligned as the clock generator makes them
  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic clk_qtr = 1'b0;
  int   core_edge = -1;

  initial begin
    forever begin
      #470;
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      clk_half = core_edge % 2 == 0;
      clk_qtr = core_edge % 4 < 2;
      #471;
      clk_core = 1'b0;
    end
  end

  // Resets, each a register of its own domain, all leaving reset at the same core edge
  logic       rst_core = 1'b1;
  logic       rst_half = 1'b1;
  logic       rst_qtr = 1'b1;
  logic [1:0] phase = 2'd0;

  always @(posedge clk_core) begin
    rst_core <= core_edge < RELEASE_EDGE;
    phase <= rst_core ? 2'd0 : phase + 2'd1;
  end

  always @(posedge clk_half) begin
    rst_half <= core_edge < RELEASE_EDGE - 2;
  end

  always @(posedge clk_qtr) begin
    rst_qtr <= core_edge < RELEASE_EDGE - 4;
  end

  // Units under test
  logic [1:0]   pair_valid = '0;
  logic [271:0] pair_data = '0;
  logic [3:0]   pair_tag = '0;
  logic [9:0]   pair_stamp = '0;
  logic [7:0]   w_valid;
  logic [543:0] w_data;
  logic [7:0]   w_first;
  logic [7:0]   w_mfs;
  logic [7:0]   w_par;
  logic [39:0]  w_stamp;
  logic [319:0] cal_a0 = '0;
  logic [319:0] cal_b0 = '0;
  logic [319:0] cal_a1 = '0;
  logic [319:0] cal_b1 = '0;
  logic         cal_valid0 = 1'b0;
  logic         cal_valid1 = 1'b0;
  logic         c_bit0 = 1'b0;
  logic         c_bit1 = 1'b0;
  logic [7:0]   inst_num0 = '0;
  logic [7:0]   inst_num1 = '0;
  logic [127:0] client_num = '0;
  logic         client_num_written = 1'b0;
  logic         cal_changed0 = 1'b0;
  logic         cal_changed1 = 1'b0;
  logic         aligned = 1'b0;
  logic         swap = 1'b0;
  logic [39:0]  gcal_a_valid;
  logic [119:0] gcal_a_client;
  logic [39:0]  gcal_b_valid;
  logic [119:0] gcal_b_client;
  logic         gcal_sel;
  logic         gcal_lower;
  logic         gcal_ready;
  logic [7:0]   d_valid;
  logic [23:0]  d_client;
  logic [543:0] d_data;
  logic [7:0]   d_par;
  logic [39:0]  d_stamp;
  logic [2:0]   d_rot;
  logic         cal_in_use;

  fxdm_widen u_widen (
    .test_enable (1'b0),
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .rst_core   (rst_core),
    .rst_half   (rst_half),
    .phase      (phase),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_tag   (pair_tag),
    .pair_stamp (pair_stamp),
    .w_valid    (w_valid),
    .w_data     (w_data),
    .w_first    (w_first),
    .w_mfs      (w_mfs),
    .w_par      (w_par),
    .w_stamp    (w_stamp)
  );

  fxdm_caltab u_caltab (
    .test_enable        (1'b0),
    .clk                (clk_qtr),
    .rst                (rst_qtr),
    .cal_a0             (cal_a0),
    .cal_b0             (cal_b0),
    .cal_a1             (cal_a1),
    .cal_b1             (cal_b1),
    .cal_valid0         (cal_valid0),
    .cal_valid1         (cal_valid1),
    .c_bit0             (c_bit0),
    .c_bit1             (c_bit1),
    .inst_num0          (inst_num0),
    .inst_num1          (inst_num1),
    .aligned            (aligned),
    .swap               (swap),
    .client_num         (client_num),
    .client_num_written (client_num_written),
    .cal_changed0       (cal_changed0),
    .cal_changed1       (cal_changed1),
    .gcal_a_valid       (gcal_a_valid),
    .gcal_a_client      (gcal_a_client),
    .gcal_b_valid       (gcal_b_valid),
    .gcal_b_client      (gcal_b_client),
    .gcal_sel           (gcal_sel),
    .gcal_lower         (gcal_lower),
    .gcal_ready         (gcal_ready)
  );

  fxdm_deint u_deint (
    .test_enable   (1'b0),
    .clk           (clk_half),
    .rst           (rst_half),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .w_first       (w_first),
    .w_mfs         (w_mfs),
    .w_par         (w_par),
    .w_stamp       (w_stamp),
    .gcal_a_valid  (gcal_a_valid),
    .gcal_a_client (gcal_a_client),
    .gcal_b_valid  (gcal_b_valid),
    .gcal_b_client (gcal_b_client),
    .gcal_sel      (gcal_sel),
    .gcal_lower    (gcal_lower),
    .gcal_ready    (gcal_ready),
    .d_valid       (d_valid),
    .d_client      (d_client),
    .d_data        (d_data),
    .d_par         (d_par),
    .d_stamp       (d_stamp),
    .d_rot         (d_rot),
    .cal_in_use    (cal_in_use)
  );

  // Random numbers
  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Errors and checks
  int    errors = 0;
  int    checks = 0;
  string case_name = "setup";

  int    case_errors [string];
  int    case_messages [string];

  // Print the first errors of each case, so that a failure early on does not hide the later cases
  function automatic void report(input string what, input bit show = 1'b1);
    errors++;
    if (!case_errors.exists(case_name)) begin
      case_errors[case_name] = 0;
      case_messages[case_name] = 0;
    end
    case_errors[case_name]++;
    if (show && case_messages[case_name] < 6) begin
      case_messages[case_name]++;
      $display("calendar_tb: ERROR in case %s at core cycle %0d: %s", case_name, core_edge - RELEASE_EDGE, what);
    end
  endfunction

  function automatic string slot_list(input logic [39:0] slots);
    string text;
    int    first;
    text = "";
    first = -1;
    for (int s = 0; s <= SLOTS; s++) begin
      bit in_list;
      in_list = s < SLOTS && slots[s];
      if (in_list && first < 0) begin
        first = s;
      end else if (!in_list && first >= 0) begin
        if (text != "") begin
          text = {text, ","};
        end
        text = (first == s - 1) ? $sformatf("%s%0d", text, first) : $sformatf("%s%0d-%0d", text, first, s - 1);
        first = -1;
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // Scheduled input changes, in time order. Quarter-rate inputs change at quarter-rate edges, as the
  // registers, the overhead units and the calendar flags that feed them do, and alignment at any core edge.
  localparam int EV_CASE = 0;
  localparam int EV_CLIENTS = 1;
  localparam int EV_CALENDARS = 2;
  localparam int EV_ENTRY = 3;
  localparam int EV_INST = 4;
  localparam int EV_CBITS = 5;
  localparam int EV_VALID = 6;
  localparam int EV_ALIGN = 7;

  class Event;
    int           t;
    int           kind;
    int           a;
    int           b;
    int           c;
    int           d;
    logic [127:0] numbers;
    logic [319:0] calendar [4];
    string        note;
    int           config_index = -1;
    int           sweep = -1;
    int           planned_multiframe = -1;
  endclass

  Event schedule [$];
  int   next_event = 0;

  function automatic Event add_event(input int t, input int kind);
    Event item;
    int   i;
    item = new();
    item.t = t;
    item.kind = kind;
    i = schedule.size();
    while (i > 0 && schedule[i-1].t > t) begin
      i--;
    end
    schedule.insert(i, item);
    return item;
  endfunction

  // Pair stream, planned per core cycle. Each block carries its multiframe and slot, so that the checks
  // read them from the deinterleaver's own output.
  typedef struct packed {
    logic        overhead;
    logic        mfs;
    logic [15:0] multiframe;
    logic [4:0]  position;
    logic [23:0] sequence_number;
  } pair_t;

  int    plan_count [$];
  pair_t plan_pair0 [$];
  pair_t plan_pair1 [$];

  int build_cycle = -1;
  int build_used = 0;
  int build_cap = 0;
  int build_mode = 0;
  int build_pairs = 0;
  int build_multiframe = -1;
  int mf_mid_cycle [int];

  function automatic void next_cycle(input bit idle);
    build_cycle++;
    plan_count.push_back(0);
    plan_pair0.push_back('0);
    plan_pair1.push_back('0);
    if (build_cycle % 64 == 0) begin
      build_mode = random_below(5);
    end
    case (build_mode)
      0: build_cap = random_below(3);
      1: build_cap = 2;
      2: build_cap = (build_cycle % 2 == 0) ? 2 : 0;
      3: build_cap = 1;
      default: build_cap = (random_below(5) == 0) ? 1 : 2;
    endcase
    if (idle) begin
      build_cap = 0;
    end
    build_used = 0;
  endfunction

  function automatic void idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      next_cycle(1'b1);
    end
  endfunction

  // Place one pair, in the first cycle with room that also has the wanted phase (0 to 3, or -1 for any)
  function automatic void place(input pair_t pair, input int wanted_phase);
    while (build_used >= build_cap || (wanted_phase >= 0 && build_cycle % 4 != wanted_phase)) begin
      next_cycle(1'b0);
    end
    if (build_used == 0) begin
      plan_pair0[build_cycle] = pair;
    end else begin
      plan_pair1[build_cycle] = pair;
    end
    build_used++;
    plan_count[build_cycle] = build_used;
  endfunction

  // Plan one multiframe, or its first periods only, and return its number. The first calendar pair goes into
  // a cycle of the wanted phase, if one is given. It reaches the deinterleaver with the word of its half-rate
  // cycle, at the second half-rate edge after it.
  int mf_first_cycle [int];
  int mf_copy_plan [int];

  function automatic int plan_multiframe(input int wanted_phase, input int periods = MF_OVERHEADS);
    pair_t pair;
    build_multiframe++;
    for (int o = 0; o < periods; o++) begin
      pair = '0;
      pair.overhead = 1'b1;
      pair.mfs = o == 0;
      pair.multiframe = 16'(build_multiframe);
      pair.sequence_number = 24'(build_pairs++);
      place(pair, -1);
      for (int k = 0; k < 20; k++) begin
        pair = '0;
        pair.multiframe = 16'(build_multiframe);
        pair.position = 5'(k);
        pair.sequence_number = 24'(build_pairs++);
        place(pair, (o == 0 && k == 0) ? wanted_phase : -1);
        if (o == 0 && k == 0) begin
          mf_first_cycle[build_multiframe] = build_cycle;
          mf_copy_plan[build_multiframe] = build_cycle / 2 * 2 + 4;
        end
      end
      if (o == periods / 2) begin
        mf_mid_cycle[build_multiframe] = build_cycle;
      end
    end
    return build_multiframe;
  endfunction

  // Plan a multiframe whose start reaches the deinterleaver a given even number of core cycles after a
  // quarter-rate edge, with its first pair in either core cycle of the half-rate cycle, and return that edge
  function automatic int plan_start_after(input int offset, input int parity, output int multiframe);
    int half;
    half = ((offset / 2) % 2 + 2) % 2;
    multiframe = plan_multiframe(2 * half + parity);
    return mf_copy_plan[multiframe] - offset;
  endfunction

  // The next quarter-rate edge at or after a cycle
  function automatic int quarter_at(input int t);
    return (t + 3) / 4 * 4;
  endfunction

  // Configuration values
  function automatic logic [127:0] random_clients();
    logic [127:0] numbers;
    for (int i = 0; i < 8; i++) begin
      numbers[16*i +: 16] = fresh_number(numbers, i);
    end
    return numbers;
  endfunction

  // Draw a client number that is neither reserved nor among the first count numbers
  function automatic logic [15:0] fresh_number(input logic [127:0] numbers, input int count);
    logic [15:0] number;
    bit          fresh;
    do begin
      number = 16'(random_word());
      fresh = number != 16'h0000 && number != 16'hFFFF && number != 16'hDEAD;
      for (int j = 0; j < count; j++) begin
        if (numbers[16*j +: 16] == number) begin
          fresh = 1'b0;
        end
      end
    end while (!fresh);
    return number;
  endfunction

  // Fill one instance calendar with clients, unused, unavailable and unmatched slots
  function automatic logic [319:0] random_calendar(input logic [127:0] numbers);
    logic [319:0] calendar;
    for (int k = 0; k < 20; k++) begin
      int pick;
      pick = random_below(20);
      if (pick < 1) begin
        calendar[16*k +: 16] = 16'h0000;
      end else if (pick < 2) begin
        calendar[16*k +: 16] = 16'hFFFF;
      end else if (pick < 3) begin
        calendar[16*k +: 16] = 16'hDEAD;
      end else begin
        calendar[16*k +: 16] = numbers[16*random_below(8) +: 16];
      end
    end
    return calendar;
  endfunction

  // Mirror of the scheduled configuration, to pick entry changes that move a slot to another client
  logic [127:0] plan_numbers;
  logic [319:0] plan_calendar [4];

  function automatic Event plan_clients(input int t, input logic [127:0] numbers);
    Event item;
    item = add_event(t, EV_CLIENTS);
    item.numbers = numbers;
    plan_numbers = numbers;
    return item;
  endfunction

  function automatic void plan_calendars(input int t, input logic [319:0] a0, input logic [319:0] b0,
                                         input logic [319:0] a1, input logic [319:0] b1);
    Event item;
    item = add_event(t, EV_CALENDARS);
    item.calendar[0] = a0;
    item.calendar[1] = b0;
    item.calendar[2] = a1;
    item.calendar[3] = b1;
    for (int i = 0; i < 4; i++) begin
      plan_calendar[i] = item.calendar[i];
    end
  endfunction

  // Draw the four calendars one after another, so that every simulator draws them alike
  function automatic void plan_random_calendars(input int t, input logic [127:0] numbers);
    logic [319:0] calendar [4];
    for (int i = 0; i < 4; i++) begin
      calendar[i] = random_calendar(numbers);
    end
    plan_calendars(t, calendar[0], calendar[1], calendar[2], calendar[3]);
  endfunction

  // Give instance slot k of A0, A1, B0 and B1 clients k + r, k + r + 3, k + r + 1 and k + r + 4 modulo 7,
  // for a random r. Every group slot then names a different client for each calendar and instance order, so
  // that a wrong calendar or order shows in every slot, and client 7 is used by no slot.
  function automatic void plan_distinct_calendars(input int t, input logic [127:0] numbers);
    logic [319:0] calendar [4];
    int           rotation;
    rotation = random_below(7);
    for (int k = 0; k < 20; k++) begin
      calendar[0][16*k +: 16] = numbers[16*((k + rotation) % 7) +: 16];
      calendar[1][16*k +: 16] = numbers[16*((k + rotation + 1) % 7) +: 16];
      calendar[2][16*k +: 16] = numbers[16*((k + rotation + 3) % 7) +: 16];
      calendar[3][16*k +: 16] = numbers[16*((k + rotation + 4) % 7) +: 16];
    end
    plan_calendars(t, calendar[0], calendar[1], calendar[2], calendar[3]);
  endfunction

  function automatic Event plan_entry(input int t, input int instance_number, input bit use_b, input int slot);
    Event        item;
    int          which;
    logic [15:0] old_number;
    logic [15:0] new_number;
    which = 2 * instance_number + int'(use_b);
    old_number = plan_calendar[which][16*slot +: 16];
    do begin
      new_number = plan_numbers[16*random_below(8) +: 16];
    end while (new_number == old_number);
    plan_calendar[which][16*slot +: 16] = new_number;
    item = add_event(t, EV_ENTRY);
    item.a = instance_number;
    item.b = int'(use_b);
    item.c = slot;
    item.d = int'(new_number);
    return item;
  endfunction

  function automatic Event plan_pair_event(input int t, input int kind, input int a, input int b);
    Event item;
    item = add_event(t, kind);
    item.a = a;
    item.b = b;
    return item;
  endfunction

  function automatic void plan_case(input int t, input string name);
    Event item;
    item = add_event(t, EV_CASE);
    item.note = name;
  endfunction

  // Sweeps of one change against a multiframe start. A strict sweep changes the calendar that the
  // multiframe goes by, so its outcome also shows whether the new tables were taken.
  string sweep_names [$];
  bit    sweep_strict [$];
  Event  sweep_changes [$];

  int    sweep_first [$];
  int    sweep_last [$];

  function automatic int new_sweep(input string name, input bit strict, input int first = FIRST_OFFSET,
                                   input int last = LAST_OFFSET);
    sweep_names.push_back(name);
    sweep_strict.push_back(strict);
    sweep_first.push_back(first);
    sweep_last.push_back(last);
    return sweep_names.size() - 1;
  endfunction

  // Each even offset twice, once with the first pair of the multiframe in each core cycle of its half-rate cycle
  localparam int SWEEP_STEPS = 2 * ((LAST_OFFSET - FIRST_OFFSET) / 2 + 1);

  function automatic int sweep_offset(input int step);
    return FIRST_OFFSET + 2 * (step / 2);
  endfunction

  function automatic void record_sweep(input Event item, input int sweep, input int multiframe);
    item.sweep = sweep;
    item.planned_multiframe = multiframe;
    sweep_changes.push_back(item);
  endfunction

  // Multiframes of which every slot must be sent, each to its client
  bit whole_multiframe [int];

  // End the stream part way through a multiframe, as a lock loss does, and drop alignment
  function automatic void plan_loss();
    void'(plan_multiframe(-1, 3));
    idle_cycles(3);
    void'(plan_pair_event(build_cycle, EV_ALIGN, 0, 0));
  endfunction

  // Realign and restart the stream at a multiframe start a few cycles later, as the pair release does
  function automatic void plan_realign(input int new_swap);
    void'(plan_pair_event(build_cycle, EV_ALIGN, 1, new_swap));
    idle_cycles(3 + random_below(5));
  endfunction

  // Plan a number change against a multiframe start, in the window before it when offset > 0
  function automatic void plan_numbers_at(input int offset, input int number0, input int number1);
    int multiframe;
    int t;
    t = plan_start_after(offset, random_below(2), multiframe);
    void'(plan_pair_event(t, EV_INST, number0, number1));
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
  endfunction

  // Set C of each instance at the middle of the last planned multiframe, for the start that follows it
  function automatic void plan_c_next(input int c0, input int c1);
    void'(plan_pair_event(quarter_at(mf_mid_cycle[build_multiframe]), EV_CBITS, c0, c1));
  endfunction

  function automatic void plan_scenario();
    logic [127:0] numbers;
    logic [127:0] same_numbers;
    logic [319:0] all_x;
    logic [15:0]  number_x;
    logic [15:0]  number_z;
    logic [15:0]  spare [2];
    int           multiframe;
    int           sweep;
    int           c;
    int           t;
    Event         item;

    // Setup: port 1 has the lower instance number, and the two C bits differ
    numbers = random_clients();
    plan_case(0, "setup");
    void'(plan_clients(0, numbers));
    plan_random_calendars(0, numbers);
    void'(plan_pair_event(0, EV_INST, 9, 3));
    void'(plan_pair_event(0, EV_CBITS, 1, 0));
    void'(plan_pair_event(0, EV_VALID, 1, 1));

    // Case d: instance order changes and equal numbers while not aligned
    plan_case(40, "d");
    void'(plan_pair_event(80, EV_INST, 2, 7));
    void'(plan_pair_event(180, EV_INST, 7, 7));
    void'(plan_pair_event(280, EV_INST, 9, 3));
    idle_cycles(400);

    // Case c: aligned with port 1 lower, then the numbers change order, become equal and change back
    plan_case(build_cycle, "c swap 1");
    plan_realign(1);
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
    plan_numbers_at(10, 2, 7);
    plan_numbers_at(-2, 7, 7);
    plan_numbers_at(14, 4, 10);
    plan_numbers_at(60, 12, 5);

    // Case a: every entry X and client numbers 0 and 1 both X, then client number 0 toggles between X and Z
    number_x = numbers[15:0];
    number_z = numbers[31:16];
    for (int k = 0; k < 20; k++) begin
      all_x[16*k +: 16] = number_x;
    end
    same_numbers = numbers;
    same_numbers[31:16] = number_x;
    t = quarter_at(mf_mid_cycle[build_multiframe]);
    plan_case(t, "a");
    void'(plan_clients(t, same_numbers));
    plan_calendars(t, all_x, all_x, all_x, all_x);
    void'(plan_pair_event(t, EV_CBITS, 0, 0));
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
    sweep = new_sweep("a", 1'b1);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      t = plan_start_after(sweep_offset(step), step % 2, multiframe);
      same_numbers[15:0] = (same_numbers[15:0] == number_x) ? number_z : number_x;
      item = plan_clients(t, same_numbers);
      record_sweep(item, sweep, multiframe);
      void'(plan_multiframe(-1));
    end

    // Case b: one entry of calendar A, the calendar in use, of each instance in turn
    t = quarter_at(mf_mid_cycle[build_multiframe]);
    plan_case(t, "b in use");
    numbers = random_clients();
    void'(plan_clients(t, numbers));
    plan_random_calendars(t, numbers);
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
    sweep = new_sweep("b in use", 1'b1);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      t = plan_start_after(sweep_offset(step), step % 2, multiframe);
      item = plan_entry(t, (step / 2) % 2, 1'b0, random_below(20));
      record_sweep(item, sweep, multiframe);
      void'(plan_multiframe(-1));
    end

    // Case b: one entry of calendar A of each instance, one quarter-rate cycle apart, as skewed instances
    // can deliver them with few calendar repetitions. Go through every ordered pair of two of the five
    // groups of four instance slots, at every even offset from 6 to 24 core cycles.
    plan_case(quarter_at(mf_mid_cycle[build_multiframe]), "b both");
    sweep = new_sweep("b both", 1'b1, 6, 24);
    for (int step = 0; step < 100; step++) begin
      int first_group;
      int second_group;
      int first_instance;
      first_group = step % 5;
      second_group = (first_group + 1 + (step / 5) % 4) % 5;
      first_instance = (step / 20) % 2;
      t = plan_start_after(6 + 2 * ((step + step / 20) % 10), step % 2, multiframe);
      item = plan_entry(t, first_instance, 1'b0, 4 * first_group + random_below(4));
      record_sweep(item, sweep, multiframe);
      void'(plan_entry(t + 4, 1 - first_instance, 1'b0, 4 * second_group + random_below(4)));
      void'(plan_multiframe(-1));
    end

    // Case b: one entry of calendar B while C switches to B at the same multiframe start, and back to A
    t = quarter_at(mf_mid_cycle[build_multiframe]);
    plan_case(t, "b switch");
    void'(plan_pair_event(t, EV_CBITS, 1, 1));
    sweep = new_sweep("b switch", 1'b1);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      t = plan_start_after(sweep_offset(step), step % 2, multiframe);
      item = plan_entry(t, (step / 2) % 2, 1'b1, random_below(20));
      record_sweep(item, sweep, multiframe);
      multiframe = plan_multiframe(-1);
      void'(plan_pair_event(quarter_at(mf_mid_cycle[multiframe]), EV_CBITS, 0, 0));
      multiframe = plan_multiframe(-1);
      if (step < SWEEP_STEPS - 1) begin
        void'(plan_pair_event(quarter_at(mf_mid_cycle[multiframe]), EV_CBITS, 1, 1));
      end
    end

    // Case b: the calendars of instance 1 become invalid in the window of a CLIENT_NUM change, and valid
    // again well before the second multiframe start after
    plan_case(quarter_at(mf_mid_cycle[build_multiframe]), "b not ready");
    for (int step = 0; step < 6; step++) begin
      t = plan_start_after(8 + 4 * step, step % 2, multiframe);
      numbers = plan_numbers;
      numbers[15:0] = numbers[47:32];
      void'(plan_clients(t, numbers));
      void'(plan_pair_event(t - 4 * (step % 2), EV_VALID, 1, 0));
      void'(plan_multiframe(-1));
      t = plan_start_after(80, random_below(2), multiframe);
      void'(plan_pair_event(t, EV_VALID, 1, 1));
    end

    // Case b: the calendars of instance 1 become valid with a new entry of calendar A, the calendar in use,
    // and another entry of instance 0 follows four quarter-rate cycles later, so that the tables are copied
    // only well after a whole rebuild. Sweep the multiframe start from 26 to 48 core cycles after the first.
    plan_case(quarter_at(mf_mid_cycle[build_multiframe]), "b valid with update");
    for (int step = 0; step < 24; step++) begin
      t = plan_start_after(26 + 2 * (step / 2), step % 2, multiframe);
      void'(plan_pair_event(t - 40, EV_VALID, 1, 0));
      void'(plan_pair_event(t, EV_VALID, 1, 1));
      void'(plan_entry(t, 1, 1'b0, random_below(20)));
      void'(plan_entry(t + 16, 0, 1'b0, random_below(20)));
      void'(plan_multiframe(-1));
    end

    // Case c: loss, the numbers change order while not aligned, and realignment with port 0 lower
    numbers = random_clients();
    t = quarter_at(mf_mid_cycle[build_multiframe]);
    plan_case(t, "c swap 0");
    void'(plan_clients(t, numbers));
    plan_random_calendars(t, numbers);
    void'(plan_pair_event(t, EV_CBITS, 0, 1));
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
    plan_loss();
    plan_case(build_cycle, "d after loss");
    void'(plan_pair_event(quarter_at(build_cycle + 40), EV_INST, 2, 7));
    void'(plan_pair_event(quarter_at(build_cycle + 120), EV_INST, 6, 6));
    void'(plan_pair_event(quarter_at(build_cycle + 200), EV_INST, 3, 8));
    idle_cycles(320);
    plan_case(build_cycle, "c swap 0");
    plan_realign(0);
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
    plan_numbers_at(12, 8, 1);
    plan_numbers_at(6, 5, 5);
    plan_numbers_at(-4, 3, 9);
    plan_numbers_at(18, 8, 1);

    // Case c: loss with the numbers against the swap, so that the order flips, and realignment with port 1 lower
    plan_loss();
    plan_case(build_cycle, "d after loss");
    idle_cycles(200);
    plan_case(build_cycle, "c swap 1 again");
    plan_realign(1);
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
    plan_numbers_at(8, 1, 8);

    // Case a: CLIENT_NUM written with the numbers it holds next to a multiframe start at which C of the
    // lower instance, port 1, changes. The multiframe after it keeps C, so that every swept start switches.
    numbers = random_clients();
    t = quarter_at(mf_mid_cycle[build_multiframe]);
    plan_case(t, "a same number");
    void'(plan_clients(t, numbers));
    plan_distinct_calendars(t, numbers);
    void'(plan_pair_event(t, EV_CBITS, 1, 0));
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1));
    sweep = new_sweep("a same number", 1'b0);
    c = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      c = 1 - c;
      plan_c_next(1 - c, c);
      t = plan_start_after(sweep_offset(step), (step + step / 2) % 2, multiframe);
      item = plan_clients(t, numbers);
      record_sweep(item, sweep, multiframe);
      void'(plan_multiframe(-1));
    end

    // Case a: the number of client 7, which no slot uses, moves to another number that no slot uses, next
    // to a multiframe start at which C changes
    spare[0] = fresh_number(numbers, 8);
    numbers[16*7 +: 16] = spare[0];
    spare[1] = fresh_number(numbers, 8);
    t = quarter_at(mf_mid_cycle[build_multiframe]);
    plan_case(t, "a unused client");
    void'(plan_clients(t, numbers));
    void'(plan_multiframe(-1));
    sweep = new_sweep("a unused client", 1'b0);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      c = 1 - c;
      plan_c_next(1 - c, c);
      t = plan_start_after(sweep_offset(step), (step + step / 2) % 2, multiframe);
      numbers[16*7 +: 16] = spare[(step + 1) % 2];
      item = plan_clients(t, numbers);
      record_sweep(item, sweep, multiframe);
      void'(plan_multiframe(-1));
    end

    // Case b: the calendars become invalid, so that a multiframe start copies an empty table, as after a
    // reset, and new calendars arrive during the loss. Overhead updates of calendar B, which is not in use,
    // then come every 13 quarter-rate cycles, and next to every multiframe start after the realignment.
    t = quarter_at(mf_mid_cycle[build_multiframe]);
    plan_case(t, "b every start");
    void'(plan_pair_event(t, EV_VALID, 0, 0));
    plan_loss();
    t = quarter_at(build_cycle + 20);
    numbers = random_clients();
    void'(plan_clients(t, numbers));
    plan_distinct_calendars(t, numbers);
    void'(plan_pair_event(t, EV_INST, 9, 3));
    void'(plan_pair_event(t, EV_CBITS, 1, 0));
    void'(plan_pair_event(t + 40, EV_VALID, 1, 1));
    for (int update = 0; update < 4; update++) begin
      void'(plan_entry(t + 80 + 52 * update, update % 2, 1'b1, random_below(20)));
    end
    idle_cycles(300);
    plan_realign(1);
    sweep = new_sweep("b every start", 1'b0, 6, 24);
    for (int step = 0; step < 20; step++) begin
      t = plan_start_after(6 + 2 * (step / 2), step % 2, multiframe);
      item = plan_entry(t, step % 2, 1'b1, random_below(20));
      record_sweep(item, sweep, multiframe);
    end
    void'(plan_multiframe(-1));

    // Case b: the same through a loss and realignment, with C switching at every multiframe start, and each
    // update next to a start in the calendar that C names from that start
    plan_loss();
    t = quarter_at(build_cycle + 8);
    plan_case(t, "b every switch");
    for (int update = 0; update < 4; update++) begin
      void'(plan_entry(t + 52 * update, update % 2, 1'b1, random_below(20)));
    end
    void'(plan_pair_event(t + 208, EV_CBITS, 0, 1));
    idle_cycles(240);
    plan_realign(1);
    sweep = new_sweep("b every switch", 1'b1);
    c = 1;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      t = plan_start_after(sweep_offset(step), step % 2, multiframe);
      item = plan_entry(t, (step / 2) % 2, c[0], random_below(20));
      record_sweep(item, sweep, multiframe);
      c = 1 - c;
      plan_c_next(1 - c, c);
    end
    void'(plan_multiframe(-1));

    // Case d: while not aligned, the numbers change order so that port 1 becomes lower, shortly before a
    // realignment with port 1 lower, at every even offset from 8 to 40 core cycles before the first
    // multiframe start after it. C of the two instances differs, and the calendars differ in every slot.
    plan_loss();
    t = quarter_at(build_cycle);
    plan_case(t, "d just before realignment");
    plan_distinct_calendars(t, plan_numbers);
    sweep = new_sweep("d just before realignment", 1'b0, 8, 40);
    for (int step = 0; step < 34; step++) begin
      if (step > 0) begin
        plan_loss();
      end
      void'(plan_pair_event(quarter_at(build_cycle + 4), EV_INST, 3, 9));
      idle_cycles(60);
      t = plan_start_after(8 + 2 * (step / 2), step % 2, multiframe);
      item = plan_pair_event(t, EV_INST, 9, 2);
      record_sweep(item, sweep, multiframe);
      void'(plan_pair_event(t + 1 + step % 5, EV_ALIGN, 1, 1));
      whole_multiframe[multiframe] = 1'b1;
      void'(plan_multiframe(-1));
    end

    // Case d: numbers that make port 0 lower at a quarter-rate edge, and a realignment with port 1 lower in
    // the quarter-rate cycle that follows, before the aligned flag reaches the calendar tables, with the
    // first multiframe start six or eight core cycles after the new numbers. It must go by the swap.
    plan_loss();
    t = quarter_at(build_cycle);
    plan_case(t, "d just after realignment");
    plan_distinct_calendars(t, plan_numbers);
    for (int step = 0; step < 16; step++) begin
      int copy;
      int numbers;
      if (step > 0) begin
        plan_loss();
      end
      void'(plan_pair_event(quarter_at(build_cycle + 4), EV_INST, 9, 2));
      idle_cycles(60);
      t = plan_start_after(8, step % 2, multiframe);
      copy = mf_copy_plan[multiframe];
      numbers = (copy % 4 == 0) ? copy - 8 : copy - 6;
      void'(plan_pair_event(numbers, EV_INST, 2, 9));
      void'(plan_pair_event(numbers + step % 4, EV_ALIGN, 1, 1));
      whole_multiframe[multiframe] = 1'b1;
      void'(plan_multiframe(-1));
    end

    // Case d: the same 60 core cycles before the first multiframe start
    plan_loss();
    plan_case(build_cycle, "d before realignment");
    idle_cycles(200);
    t = plan_start_after(60, 1, multiframe);
    void'(plan_pair_event(t, EV_INST, 4, 11));
    void'(plan_pair_event(t + 41, EV_ALIGN, 1, 0));
    void'(plan_multiframe(-1));
    void'(plan_multiframe(-1, 1));
    idle_cycles(80);
  endfunction

  // Group calendar model. The tables hold each instance's entries in its own slots, entry m of instance i
  // at 2m + i, and group slot s reads entry s ^ lower1. The quarter-rate copies of the aligned flag and
  // the swap order the instances while aligned.
  bit aligned_qtr = 1'b0;
  bit swap_qtr = 1'b0;

  function automatic logic [3:0] client_of(input logic [15:0] number);
    logic [3:0] found;
    found = 4'b0000;
    if (number != 16'h0000 && number != 16'hFFFF) begin
      for (int i = 7; i >= 0; i--) begin
        if (client_num[16*i +: 16] == number) begin
          found = {1'b1, 3'(i)};
        end
      end
    end
    return found;
  endfunction

  function automatic bit model_lower1();
    return aligned_qtr ? swap_qtr : inst_num1 < inst_num0;
  endfunction

  function automatic bit model_usable();
    return cal_valid0 && cal_valid1 && (aligned_qtr || inst_num0 != inst_num1);
  endfunction

  function automatic bit model_c();
    return model_lower1() ? c_bit1 : c_bit0;
  endfunction

  function automatic void model_tables(output logic [39:0] a_valid, output logic [119:0] a_client,
                                       output logic [39:0] b_valid, output logic [119:0] b_client);
    for (int e = 0; e < SLOTS; e++) begin
      logic [3:0] found_a;
      logic [3:0] found_b;
      found_a = client_of((e % 2 == 1) ? cal_a1[16*(e/2) +: 16] : cal_a0[16*(e/2) +: 16]);
      found_b = client_of((e % 2 == 1) ? cal_b1[16*(e/2) +: 16] : cal_b0[16*(e/2) +: 16]);
      a_valid[e] = found_a[3];
      a_client[3*e +: 3] = found_a[2:0];
      b_valid[e] = found_b[3];
      b_client[3*e +: 3] = found_b[2:0];
    end
  endfunction

  // Put a table into group order
  function automatic void group_order(input logic [39:0] valid, input logic [119:0] client, input bit lower1,
                                      output logic [39:0] group_valid, output logic [119:0] group_client);
    for (int s = 0; s < SLOTS; s++) begin
      int e;
      e = s ^ int'(lower1);
      group_valid[s] = valid[e];
      group_client[3*s +: 3] = valid[e] ? client[3*e +: 3] : 3'd0;
    end
  endfunction

  // Configuration history, one entry per set of changes at one core edge. Alignment changes are entered
  // at the quarter-rate edge that takes them, as if the quarter-rate inputs had changed there.
  int           config_time [$];
  logic [39:0]  config_a_valid [$];
  logic [119:0] config_a_client [$];
  logic [39:0]  config_b_valid [$];
  logic [119:0] config_b_client [$];
  bit           config_c [$];
  bit           config_lower [$];
  bit           config_usable [$];
  int           config_usable_since [$];
  int           config_last_input [$];
  int           last_change_time = -1000;
  bit           tables_failing = 1'b0;

  function automatic void push_config(input int t, input bit input_changed);
    logic [39:0]  a_valid;
    logic [119:0] a_client;
    logic [39:0]  b_valid;
    logic [119:0] b_client;
    int           last;
    model_tables(a_valid, a_client, b_valid, b_client);
    last = config_time.size() - 1;
    config_time.push_back(t);
    config_a_valid.push_back(a_valid);
    config_a_client.push_back(a_client);
    config_b_valid.push_back(b_valid);
    config_b_client.push_back(b_client);
    config_c.push_back(model_c());
    config_lower.push_back(model_lower1());
    config_usable.push_back(model_usable());
    config_usable_since.push_back((last >= 0 && config_usable[last] && model_usable()) ? config_usable_since[last] : t);
    config_last_input.push_back(input_changed ? t : (last >= 0 ? config_last_input[last] : -1000));
  endfunction

  // The calendar that a copy takes from the tables of configuration j, with C and the order of configuration i
  function automatic void selected(input int j, input int i, output logic [39:0] valid, output logic [119:0] client);
    if (config_c[i]) begin
      group_order(config_b_valid[j], config_b_client[j], config_lower[i], valid, client);
    end else begin
      group_order(config_a_valid[j], config_a_client[j], config_lower[i], valid, client);
    end
  endfunction

  // A configuration is copied into the tables if no other table input changes within a whole rebuild after it
  function automatic bit settled(input int j);
    for (int k = j + 1; k < config_time.size() && config_time[k] < config_time[j] + REBUILD_CYCLES; k++) begin
      if (config_last_input[k] == config_time[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Apply the changes of one core edge
  function automatic void apply_event(input Event item, input int t, inout bit input_changed);
    if (item.kind != EV_CASE && item.kind != EV_ALIGN && t % 4 != 0) begin
      report($sformatf("a quarter-rate input is planned off a quarter-rate edge (kind %0d)", item.kind));
    end
    case (item.kind)
      EV_CASE: begin
        case_name = item.note;
        $display("calendar_tb: core cycle %0d, case %s", t, case_name);
      end
      EV_CLIENTS: begin
        client_num = item.numbers;
        client_num_written = 1'b1;
        input_changed = 1'b1;
      end
      EV_CALENDARS: begin
        cal_changed0 = cal_changed0 | cal_a0 != item.calendar[0] | cal_b0 != item.calendar[1];
        cal_changed1 = cal_changed1 | cal_a1 != item.calendar[2] | cal_b1 != item.calendar[3];
        input_changed = input_changed | cal_changed0 | cal_changed1;
        cal_a0 = item.calendar[0];
        cal_b0 = item.calendar[1];
        cal_a1 = item.calendar[2];
        cal_b1 = item.calendar[3];
      end
      EV_ENTRY: begin
        case (2 * item.a + item.b)
          0: cal_a0[16*item.c +: 16] = 16'(item.d);
          1: cal_b0[16*item.c +: 16] = 16'(item.d);
          2: cal_a1[16*item.c +: 16] = 16'(item.d);
          default: cal_b1[16*item.c +: 16] = 16'(item.d);
        endcase
        if (item.a == 0) begin
          cal_changed0 = 1'b1;
        end else begin
          cal_changed1 = 1'b1;
        end
        input_changed = 1'b1;
      end
      EV_INST: begin
        inst_num0 = 8'(item.a);
        inst_num1 = 8'(item.b);
        $display("calendar_tb: core cycle %0d, instance numbers %0d and %0d%s", t, item.a, item.b,
                 aligned ? $sformatf(" while aligned with swap %0b", swap) : " while not aligned");
      end
      EV_CBITS: begin
        c_bit0 = item.a[0];
        c_bit1 = item.b[0];
      end
      EV_VALID: begin
        cal_valid0 = item.a[0];
        cal_valid1 = item.b[0];
        $display("calendar_tb: core cycle %0d, calendars valid %0d and %0d", t, item.a, item.b);
      end
      default: begin
        aligned = item.a[0];
        swap = item.b[0];
        $display("calendar_tb: core cycle %0d, %s", t,
                 aligned ? $sformatf("realigned with swap %0b", swap) : "alignment lost");
      end
    endcase
  endfunction

  function automatic void apply_events(input int t);
    bit changed;
    bit input_changed;

    // Take the alignment that the quarter-rate edge of this cycle sampled
    if (t % 4 == 0 && (aligned_qtr != aligned || swap_qtr != swap)) begin
      aligned_qtr = aligned;
      swap_qtr = swap;
      push_config(t, 1'b0);
      last_change_time = t;
      tables_failing = 1'b0;
    end

    changed = 1'b0;
    input_changed = 1'b0;
    while (next_event < schedule.size() && schedule[next_event].t <= t) begin
      Event item;
      item = schedule[next_event];
      if (item.t < t) begin
        report($sformatf("event of core cycle %0d applied late", item.t));
      end
      apply_event(item, t, input_changed);
      if (item.kind != EV_CASE) begin
        changed = 1'b1;
        item.config_index = config_time.size();
      end
      next_event++;
    end
    if (changed) begin
      push_config(t, input_changed);
      last_change_time = t;
      tables_failing = 1'b0;
    end
  endfunction

  // Check the group calendars, the selection, the order and the ready flag at a quarter-rate edge, against
  // the configuration that the edge took
  int table_checks = 0;
  int ready_checks = 0;
  int ready_rises = 0;
  bit ready_before = 1'b0;
  bit ready_failing = 1'b0;
  bit select_failing = 1'b0;

  function automatic bit tables_differ(input int i, input string when);
    logic [39:0]  seen_a_valid;
    logic [119:0] seen_a_client;
    logic [39:0]  seen_b_valid;
    logic [119:0] seen_b_client;
    logic [39:0]  a_valid;
    logic [119:0] a_client;
    logic [39:0]  b_valid;
    logic [119:0] b_client;
    logic [39:0]  wrong_a;
    logic [39:0]  wrong_b;
    group_order(gcal_a_valid, gcal_a_client, gcal_lower, seen_a_valid, seen_a_client);
    group_order(gcal_b_valid, gcal_b_client, gcal_lower, seen_b_valid, seen_b_client);
    group_order(config_a_valid[i], config_a_client[i], config_lower[i], a_valid, a_client);
    group_order(config_b_valid[i], config_b_client[i], config_lower[i], b_valid, b_client);
    for (int s = 0; s < SLOTS; s++) begin
      wrong_a[s] = seen_a_valid[s] !== a_valid[s] || seen_a_client[3*s +: 3] !== a_client[3*s +: 3];
      wrong_b[s] = seen_b_valid[s] !== b_valid[s] || seen_b_client[3*s +: 3] !== b_client[3*s +: 3];
    end
    checks++;
    if (wrong_a != '0 || wrong_b != '0) begin
      report($sformatf("%s, CAL_A differs in group slots %s and CAL_B in group slots %s (lower instance %0d)", when,
                       slot_list(wrong_a), slot_list(wrong_b), config_lower[i]), !tables_failing);
      tables_failing = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_tables(input int t);
    int i;
    if (t < 8) begin
      return;
    end
    i = config_at_or_before(t - 4);

    // Check the calendar that C names and the instance order. They follow the C bits and the instance numbers
    // at once, and the aligned flag and the swap as this quarter-rate edge sampled them.
    checks += 2;
    begin
      bit lower_now;
      bit c_now;
      lower_now = aligned ? swap : inst_num1 < inst_num0;
      c_now = lower_now ? c_bit1 : c_bit0;
      if (gcal_sel !== c_now || gcal_lower !== lower_now) begin
        report($sformatf("gcal_sel %b and gcal_lower %b, expected C %b and lower instance %0d", gcal_sel, gcal_lower,
                         c_now, lower_now), !select_failing);
        select_failing = 1'b1;
      end else begin
        select_failing = 1'b0;
      end
    end

    // Lower gcal_ready one quarter-rate cycle after the inputs become unusable and never otherwise, and raise
    // it only after a whole rebuild, at the latest at the first copy of the tables after one
    ready_checks++;
    checks++;
    if (!config_usable[i]) begin
      if (gcal_ready !== 1'b0) begin
        report($sformatf("gcal_ready %b, expected 0 (instance numbers %0d and %0d, calendars valid %b%b, aligned %b)",
                         gcal_ready, inst_num0, inst_num1, cal_valid0, cal_valid1, aligned_qtr), !ready_failing);
        ready_failing = 1'b1;
      end else begin
        ready_failing = 1'b0;
      end
    end else if (ready_before && gcal_ready !== 1'b1) begin
      report($sformatf("gcal_ready falls while the inputs stay usable (instance numbers %0d and %0d, aligned %b, swap %b)",
                       inst_num0, inst_num1, aligned_qtr, swap_qtr), !ready_failing);
      ready_failing = 1'b1;
    end else if (!ready_before && gcal_ready === 1'b1) begin
      ready_rises++;
      if (t - config_usable_since[i] < REBUILD_CYCLES) begin
        report($sformatf("gcal_ready rose %0d core cycles after the calendar became usable, before a whole rebuild",
                         t - config_usable_since[i]));
      end
      ready_failing = 1'b0;
    end else if (gcal_ready !== 1'b1 && t >= config_usable_since[i] + READY_USABLE_CYCLES &&
                 t >= config_last_input[i] + READY_CHANGE_CYCLES) begin
      report($sformatf("gcal_ready %b %0d core cycles after the calendar became usable and %0d after its last change",
                       gcal_ready, t - config_usable_since[i], t - config_last_input[i]), !ready_failing);
      ready_failing = 1'b1;
    end else begin
      ready_failing = 1'b0;
    end
    ready_before = gcal_ready === 1'b1;

    // Check the tables once every input has settled
    if (t - last_change_time < SETTLE_CYCLES) begin
      return;
    end
    table_checks++;
    void'(tables_differ(i, $sformatf("%0d core cycles after the last change", t - last_change_time)));
  endfunction

  // Observe the deinterleaver: the copy edge of each multiframe, and the mapping of every block
  logic [7:0]   taken_valid = '0;
  int           copy_edge [int];
  string        copy_case [int];
  bit           copy_ready [int];
  int           copy_pending_edge = -1;
  int           copy_pending_multiframe = -1;
  int           use_multiframe = -1;
  logic [39:0]  seen_slots [int];
  logic [39:0]  seen_valid [int];
  logic [119:0] seen_client [int];
  int           seen_c [int];
  int           blocks_checked = 0;
  int           blocks_kept = 0;
  int           highest_multiframe = -1;

  function automatic void record_block(input int multiframe, input int slot, input logic valid,
                                       input logic [2:0] client);
    logic [39:0]  slots;
    logic [39:0]  valids;
    logic [119:0] clients;
    slots = seen_slots.exists(multiframe) ? seen_slots[multiframe] : '0;
    valids = seen_valid.exists(multiframe) ? seen_valid[multiframe] : '0;
    clients = seen_client.exists(multiframe) ? seen_client[multiframe] : '0;
    if (!slots[slot]) begin
      slots[slot] = 1'b1;
      valids[slot] = valid;
      clients[3*slot +: 3] = valid ? client : 3'd0;
    end else if (valids[slot] !== valid || (valid && clients[3*slot +: 3] !== client)) begin
      report($sformatf("multiframe %0d sends slot %0d both as %s and as %s", multiframe, slot,
                       valids[slot] ? $sformatf("client %0d", clients[3*slot +: 3]) : "deleted",
                       valid ? $sformatf("client %0d", client) : "deleted"));
    end
    seen_slots[multiframe] = slots;
    seen_valid[multiframe] = valids;
    seen_client[multiframe] = clients;
  endfunction

  function automatic void observe(input int t);
    // Take the word that the deinterleaver registered at this edge
    for (int l = 0; l < LANES; l++) begin
      logic [67:0] block;
      int          multiframe;
      int          slot;
      block = d_data[68*l +: 68];
      if (!taken_valid[l]) begin
        if (d_valid[l] !== 1'b0) begin
          report($sformatf("d_valid[%0d] set for a lane without a block", l));
        end
        continue;
      end
      if (block[53:46] !== MAGIC) begin
        report($sformatf("lane %0d carries no block of the stream", l));
        continue;
      end
      multiframe = int'(block[21:6]);
      slot = int'(block[5:0]);
      blocks_checked++;
      checks++;
      if (multiframe > highest_multiframe) begin
        judge_up_to(multiframe);
        highest_multiframe = multiframe;
      end
      if (d_valid[l] === 1'b1) begin
        blocks_kept++;
      end
      record_block(multiframe, slot, d_valid[l], d_client[3*l +: 3]);
    end

    // Keep the calendar in use of the multiframe copied at this edge
    if (copy_pending_edge == t) begin
      use_multiframe = copy_pending_multiframe;
    end
    if (use_multiframe >= 0) begin
      if (!seen_c.exists(use_multiframe)) begin
        seen_c[use_multiframe] = int'(cal_in_use);
      end else if (seen_c[use_multiframe] != int'(cal_in_use)) begin
        report($sformatf("cal_in_use changes within multiframe %0d", use_multiframe));
      end
    end

    // Note the word that the deinterleaver takes at the next half-rate edge, with the gcal_ready that it
    // sees there, which no quarter-rate edge changes before it
    taken_valid = w_valid;
    for (int l = 0; l < LANES; l++) begin
      if (w_valid[l] && w_first[l] && w_mfs[l]) begin
        copy_pending_edge = t + 2;
        copy_pending_multiframe = int'(w_data[68*l+6 +: 16]);
        copy_edge[copy_pending_multiframe] = t + 2;
        copy_case[copy_pending_multiframe] = case_name;
        copy_ready[copy_pending_multiframe] = gcal_ready === 1'b1;
      end
    end
  endfunction

  // Judge each multiframe once its blocks have left. It must go by the calendar that C names at its start,
  // in the instance order of that start, from the tables of one configuration, never older than the newest
  // one that had time to reach the tables or than the one of the multiframe before. A multiframe copied
  // while gcal_ready is low deletes every block.
  int  judged_next = 0;
  int  multiframes_judged = 0;
  int  chosen [int];
  int  last_chosen = 0;

  function automatic int config_before(input int edge_time);
    int i;
    i = 0;
    while (i + 1 < config_time.size() && config_time[i+1] + 4 < edge_time) begin
      i++;
    end
    return i;
  endfunction

  function automatic int config_at_or_before(input int t);
    int i;
    i = 0;
    while (i + 1 < config_time.size() && config_time[i+1] <= t) begin
      i++;
    end
    return i;
  endfunction

  function automatic logic [39:0] differing_slots(input int j, input int i, input int multiframe);
    logic [39:0]  valid;
    logic [119:0] client;
    logic [39:0]  wrong;
    selected(j, i, valid, client);
    for (int s = 0; s < SLOTS; s++) begin
      wrong[s] = seen_slots[multiframe][s] && (seen_valid[multiframe][s] != valid[s] ||
                 (valid[s] && seen_client[multiframe][3*s +: 3] != client[3*s +: 3]));
    end
    return wrong;
  endfunction

  function automatic void judge(input int multiframe);
    int edge_time;
    int newest;
    int sel;
    int lowest;
    int found;
    if (!seen_slots.exists(multiframe)) begin
      return;
    end
    if (!copy_edge.exists(multiframe)) begin
      report($sformatf("multiframe %0d has blocks but no start reached the deinterleaver", multiframe));
      return;
    end
    edge_time = copy_edge[multiframe];
    checks++;
    if (mf_copy_plan.exists(multiframe) && mf_copy_plan[multiframe] != edge_time) begin
      report($sformatf("multiframe %0d reached the deinterleaver at core cycle %0d, planned for %0d", multiframe,
                       edge_time, mf_copy_plan[multiframe]));
    end
    newest = config_before(edge_time);
    sel = config_at_or_before(edge_time - 1);
    multiframes_judged++;

    // Take the calendar that C names at this start
    checks++;
    if (!seen_c.exists(multiframe) || seen_c[multiframe] != int'(config_c[sel])) begin
      string in_use;
      in_use = !seen_c.exists(multiframe) ? "unknown" : (seen_c[multiframe] != 0) ? "B" : "A";
      report($sformatf("multiframe %0d, copied at core cycle %0d, goes by calendar %s while C names %s",
                       multiframe, edge_time, in_use, config_c[sel] ? "B" : "A"));
    end

    // Check every slot of a multiframe that must send them all
    if (whole_multiframe.exists(multiframe)) begin
      checks++;
      if (seen_slots[multiframe] != '1 || seen_valid[multiframe] != '1) begin
        report($sformatf("multiframe %0d, copied at core cycle %0d, sends group slots %s and deletes %s of them",
                         multiframe, edge_time, slot_list(seen_slots[multiframe]),
                         slot_list(seen_slots[multiframe] & ~seen_valid[multiframe])));
      end
    end

    // Delete every block of a multiframe copied while the calendar is not ready, and let that happen only
    // while the inputs are unusable or shortly after they become usable
    checks++;
    if (!copy_ready[multiframe]) begin
      chosen[multiframe] = -2;
      if (seen_valid[multiframe] != '0) begin
        report($sformatf("multiframe %0d, copied at core cycle %0d while gcal_ready is low, sends group slots %s",
                         multiframe, edge_time, slot_list(seen_valid[multiframe])));
      end
      if (config_usable[newest] && edge_time > config_usable_since[newest] + READY_USABLE_CYCLES + 2 &&
          edge_time > config_last_input[newest] + READY_CHANGE_CYCLES + 2) begin
        report($sformatf("multiframe %0d, copied at core cycle %0d, deletes every block although the calendars have been usable since core cycle %0d",
                         multiframe, edge_time, config_usable_since[newest]));
      end
      return;
    end
    if (!config_usable[newest]) begin
      report($sformatf("multiframe %0d is copied with gcal_ready high although the calendars are not usable",
                       multiframe));
    end

    // Find the newest tables that fit, from the oldest configuration that has surely reached them on, and
    // built since the inputs became usable
    lowest = last_chosen;
    for (int j = newest; j >= 0 && config_usable[j]; j--) begin
      if (j < lowest) begin
        break;
      end
      if (j == 0 || !config_usable[j-1]) begin
        lowest = j;
      end
    end
    for (int j = config_time.size() - 1; j > lowest; j--) begin
      if (config_time[j] <= edge_time - NEW_BY_CYCLES && settled(j)) begin
        lowest = j;
        break;
      end
    end
    found = -1;
    for (int j = newest; j >= lowest && found < 0; j--) begin
      if (differing_slots(j, sel, multiframe) == '0) begin
        found = j;
      end
    end
    chosen[multiframe] = found;
    if (found >= 0) begin
      last_chosen = found;
      return;
    end

    begin
      logic [39:0] against_old;
      logic [39:0] against_new;
      string       what;
      against_old = differing_slots(lowest, sel, multiframe);
      against_new = differing_slots(newest, sel, multiframe);
      if (seen_valid[multiframe] == '0) begin
        what = "deletes every block";
      end else begin
        what = $sformatf("differs from the old tables in slots %s and from the new in slots %s",
                         slot_list(against_old), slot_list(against_new));
      end
      report($sformatf("multiframe %0d, copied at core cycle %0d, %s (calendar %s, lower instance %0d, tables of core cycles %0d to %0d)",
                       multiframe, edge_time, what, config_c[sel] ? "B" : "A", config_lower[sel],
                       config_time[lowest], config_time[newest]));
    end
  endfunction

  // Report each multiframe under the case in which it started
  function automatic void judge_up_to(input int multiframe);
    string current;
    current = case_name;
    while (judged_next < multiframe) begin
      if (copy_case.exists(judged_next)) begin
        case_name = copy_case[judged_next];
      end
      judge(judged_next);
      judged_next++;
    end
    case_name = current;
  endfunction

  // Report each sweep: at every offset from the change to the copy, whether the new tables were in use from
  // that start (N) or from the next one (O), came later (L), or the multiframe was deleted (E) or failed (X)
  function automatic void report_sweeps();
    for (int sweep = 0; sweep < sweep_names.size(); sweep++) begin
      string line;
      bit    covered [int];
      bit    pair_covered [int];
      int    largest_old;
      case_name = sweep_names[sweep];
      line = "";
      largest_old = -1000;
      covered.delete();
      pair_covered.delete();
      foreach (sweep_changes[k]) begin
        Event  item;
        int    multiframe;
        int    offset;
        int    now_chosen;
        int    next_chosen;
        string outcome;
        item = sweep_changes[k];
        if (item.sweep != sweep) begin
          continue;
        end
        multiframe = item.planned_multiframe;
        if (!copy_edge.exists(multiframe) || !chosen.exists(multiframe) || !chosen.exists(multiframe + 1)) begin
          report($sformatf("sweep %s: multiframe %0d was not judged", sweep_names[sweep], multiframe));
          continue;
        end
        offset = copy_edge[multiframe] - item.t;
        covered[offset] = 1'b1;
        pair_covered[mf_first_cycle[multiframe] - item.t] = 1'b1;
        now_chosen = chosen[multiframe];
        next_chosen = chosen[multiframe + 1];
        if (now_chosen == -1) begin
          outcome = "X";
        end else if (now_chosen == -2) begin
          outcome = "E";
        end else if (now_chosen >= item.config_index) begin
          outcome = "N";
        end else if (next_chosen >= item.config_index || next_chosen == -2) begin
          outcome = "O";
          if (offset > largest_old) begin
            largest_old = offset;
          end
        end else if (next_chosen == -1) begin
          outcome = "X";
        end else begin
          outcome = "L";
        end
        line = $sformatf("%s %0d%s", line, offset, outcome);

        // Never delete a multiframe in a sweep nor take a change after the next start. Where the change is
        // to the calendar that the multiframe goes by, keep the old tables at a copy 4 or fewer core cycles
        // after it, and take the new at a copy 26 or more after it.
        checks++;
        if (outcome == "E" || outcome == "L") begin
          report($sformatf("sweep %s: a change %0d core cycles before the copy of multiframe %0d gave %s",
                           sweep_names[sweep], offset, multiframe, outcome));
        end else if (sweep_strict[sweep] && outcome != "X" &&
                     (offset >= NEW_BY_CYCLES && outcome != "N" || offset <= OLD_UNTIL_CYCLES && outcome != "O")) begin
          report($sformatf("sweep %s: a change %0d core cycles before the copy of multiframe %0d gave %s, expected %s",
                           sweep_names[sweep], offset, multiframe, outcome, offset >= NEW_BY_CYCLES ? "N" : "O"));
        end
      end
      $display("calendar_tb: sweep %s, offset from change to copy in core cycles and outcome:%s", sweep_names[sweep],
               line);
      if (largest_old > -1000) begin
        $display("calendar_tb: sweep %s, largest offset at which a multiframe kept the old tables: %0d core cycles",
                 sweep_names[sweep], largest_old);
      end
      for (int offset = sweep_first[sweep]; offset <= sweep_last[sweep]; offset += 2) begin
        checks++;
        if (!covered.exists(offset)) begin
          report($sformatf("sweep %s never put the change %0d core cycles before the copy", sweep_names[sweep],
                           offset));
        end
      end
      // Check that the first pair of the multiframe left in every core cycle of the sweep
      for (int offset = sweep_first[sweep] - 4; offset <= sweep_last[sweep] - 3; offset++) begin
        checks++;
        if (!pair_covered.exists(offset)) begin
          report($sformatf("sweep %s never had the first pair leave %0d core cycles after the change",
                           sweep_names[sweep], offset));
        end
      end
    end
  endfunction

  // Drive the pairs of core cycle t from its falling edge
  function automatic logic [67:0] block_of(input pair_t pair, input int half);
    logic [67:0] block;
    block = '0;
    block[53:46] = MAGIC;
    block[45:22] = pair.sequence_number;
    block[21:6] = pair.multiframe;
    block[5:0] = 6'(2 * int'(pair.position) + half);
    return block;
  endfunction

  function automatic void drive_cycle(input int t);
    logic [1:0]   valid;
    logic [271:0] data;
    logic [3:0]   tag;
    logic [9:0]   stamp;
    valid = '0;
    data = '0;
    tag = '0;
    stamp = '0;
    if (t < plan_count.size()) begin
      for (int p = 0; p < plan_count[t]; p++) begin
        pair_t pair;
        pair = (p == 0) ? plan_pair0[t] : plan_pair1[t];
        valid[p] = 1'b1;
        tag[2*p +: 2] = {pair.mfs, pair.overhead};
        stamp[5*p +: 5] = 5'(t - 6);
        data[136*p +: 68] = block_of(pair, 0);
        data[136*p+68 +: 68] = block_of(pair, 1);
      end
    end
    pair_valid = valid;
    pair_data = data;
    pair_tag = tag;
    pair_stamp = stamp;
  endfunction

  task automatic finish_test();
    judge_up_to(highest_multiframe + 1);
    report_sweeps();
    if (multiframes_judged != build_multiframe + 1) begin
      report($sformatf("%0d multiframes planned but %0d judged", build_multiframe + 1, multiframes_judged));
    end
    if (next_event != schedule.size()) begin
      report("not every planned change was applied");
    end
    $display("calendar_tb: %0d multiframes judged, %0d blocks checked (%0d kept), %0d table checks, %0d ready checks",
             multiframes_judged, blocks_checked, blocks_kept, table_checks, ready_checks);
    foreach (case_errors[name]) begin
      $display("calendar_tb: %0d errors in case %s", case_errors[name], name);
    end
    if (errors == 0) begin
      $display("calendar_tb: PASS, %0d checks", checks);
      $finish;
    end else begin
      $display("calendar_tb: FAIL, %0d errors in %0d checks", errors, checks);
      $fatal(1, "calendar_tb failed");
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("calendar_tb: seed %0d", seed);
    end
    if (seed == 0) begin
      seed = 1;
    end
    plan_scenario();
    $display("calendar_tb: %0d multiframes over %0d core cycles, %0d planned changes", build_multiframe + 1,
             plan_count.size(), schedule.size());
  end

  // Check, then change and drive, at every falling core edge, so that no input changes at a sampling edge
  always @(negedge clk_core) begin
    if (core_edge >= RELEASE_EDGE) begin
      int t;
      t = core_edge - RELEASE_EDGE;
      if (t % 2 == 0) begin
        observe(t);
      end
      if (t % 4 == 0) begin
        check_tables(t);
        client_num_written = 1'b0;
        cal_changed0 = 1'b0;
        cal_changed1 = 1'b0;
      end
      apply_events(t);
      drive_cycle(t);
      if (t % 10000 == 0 && t > 0) begin
        $display("calendar_tb: core cycle %0d, %0d multiframes judged, %0d errors", t, multiframes_judged, errors);
      end
      if (t >= plan_count.size() + 16) begin
        finish_test();
      end
    end
  end

  initial begin
    #2_000_000_000;
    $display("calendar_tb: FAIL, timeout");
    $fatal(1, "calendar_tb timed out");
  end

endmodule

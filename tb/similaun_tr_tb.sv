`timescale 1ns/1ps

module similaun_tr_tb;

  localparam int INPUT_LINES = 1 << 20;
  localparam int EXPECT_LINES = 1 << 21;
  localparam int HOST_LINES = 1 << 12;
  localparam int STORE_PACKETS = 1 << 15;
  localparam int ARRIVAL_LINES = 1 << 14;
  localparam int MAX_ERRORS = 10;
  localparam real BYTE_PERIOD_NS = 37.037;
  localparam real FAST_BYTE_PERIOD_NS = 16.0;
  localparam real IRQ_SETTLE_NS = 1.0;
  localparam real SCLK_PERIOD_NS = 40.0;
  localparam real TICK_NS = 1000.0 / 27.0;
  localparam real DRAIN_NS = 300000.0;
  localparam real TAIL_NS = 30000.0;
  localparam logic [31:0] CHIP_ID = 32'h5354_5201;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] ADDRESS_DROP_COUNT_A = 16'h0004;
  localparam logic [15:0] ADDRESS_DROP_COUNT_B = 16'h0005;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0006;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0020;
  localparam logic [15:0] ADDRESS_CONTEXT = 16'h1000;
  localparam logic [15:0] ADDRESS_CODE_TABLE0 = 16'h2000;
  localparam logic [15:0] ADDRESS_CODE_TABLE1 = 16'h2400;
  localparam logic [15:0] ADDRESS_CODE_TABLE_BOTH = 16'h2800;

  // restamp bound, in ticks of 27 MHz
  localparam real PCR_SHORT_TICKS = 3.0;
  localparam real PCR_OVER_TICKS = 0.0;

  real period_ns = 9.259;
  real sclk_period_ns = SCLK_PERIOD_NS;
  string case_name = "basic";
  string test_name = "basic";
  string case_dir;
  string test_list [$];
  string case_list [$];
  int test_number = 0;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ts_a_clk = 1'b0;
  logic ts_a_valid = 1'b0;
  logic ts_a_start = 1'b0;
  logic [7:0] ts_a_data = '0;
  logic ts_b_clk = 1'b0;
  logic ts_b_valid = 1'b0;
  logic ts_b_start = 1'b0;
  logic [7:0] ts_b_data = '0;
  wire [7:0] ts_out_data;
  wire ts_out_valid;
  wire ts_out_start;
  wire ts_out_clk;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire [3:0] scan_out;

  similaun_tr dut (
    .ts_a_data(ts_a_data),
    .ts_a_valid(ts_a_valid),
    .ts_a_start(ts_a_start),
    .ts_a_clk(ts_a_clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ts_b_data(ts_b_data),
    .ts_b_valid(ts_b_valid),
    .ts_b_start(ts_b_start),
    .ts_b_clk(ts_b_clk),
    .ts_out_data(ts_out_data),
    .ts_out_valid(ts_out_valid),
    .ts_out_start(ts_out_start),
    .ts_out_clk(ts_out_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq_n(irq_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [31:0] input_a_file [0:INPUT_LINES];
  logic [31:0] input_b_file [0:INPUT_LINES];
  logic [63:0] host_file [0:HOST_LINES];
  logic [31:0] pids_file [0:256];
  logic [31:0] rule_file [0:256];
  logic [31:0] expect_file [0:INPUT_LINES];
  logic [8:0] expect_memory [0:EXPECT_LINES - 1];
  logic [63:0] arrival_file [0:ARRIVAL_LINES];
  int input_total [2] = '{0, 0};
  int host_total = 0;
  int pid_total = 0;
  int rule_total = 0;
  int program_drops [2] = '{0, 0};
  int expect_used = 0;
  int arrival_total = 0;

  typedef enum int {UNEXPECTED, EXACT, PASS_LOOSE, VIDEO_LOOSE, PROBE, FREE, PASS_OR_EXACT} mode_t;

  // output side, per PID
  mode_t pid_mode [8192];
  int expect_base [8192];
  int expect_packets [8192];
  int expect_next [8192];
  int out_packets [8192];
  int last_cc [8192];
  int pcr_cursor [8192];
  int pass_cursor [8192];
  bit video_pid [8192];
  logic [1:0] pid_inputs [8192];
  int arrival_base [8192];
  int arrival_count [8192];
  int arrival_next [8192];
  int arrivals_compared = 0;

  // restamp errors over the whole run, in ticks
  real largest_short = 0.0;
  real largest_over = 0.0;
  int restamps = 0;

  // input packets as sent, for the rules on PCR and pass-through
  logic [7:0] store_byte [0:STORE_PACKETS * 188 - 1];
  int store_pid [STORE_PACKETS];
  real store_time [STORE_PACKETS];
  real store_byte_period [STORE_PACKETS];
  int store_next [STORE_PACKETS];
  int store_line [STORE_PACKETS];
  int store_input [STORE_PACKETS];
  int store_total = 0;
  int store_floor = 0;
  int pid_head [8192];
  int pid_tail [8192];

  // input assembly
  logic [7:0] in_packet [2][188];
  int in_count [2] = '{-1, -1};
  real in_time [2] = '{0.0, 0.0};
  real in_period [2] = '{BYTE_PERIOD_NS, BYTE_PERIOD_NS};
  int in_line [2] = '{-1, -1};

  // input drivers
  int line [2] = '{1, 1};
  int drive_line [2] = '{-1, -1};
  bit running [2] = '{1'b0, 1'b0};
  real byte_period [2] = '{BYTE_PERIOD_NS, BYTE_PERIOD_NS};
  bit clock_stop [2] = '{1'b0, 1'b0};
  logic [7:0] probe_packet [2][188];
  int probe_pid [2] = '{-1, -1};
  bit probe_armed [2] = '{1'b0, 1'b0};
  int probe_index [2] = '{0, 0};
  real first_sample [2] = '{-1.0, -1.0};
  real last_sample [2] = '{0.0, 0.0};
  int valid_bytes [2] = '{0, 0};
  int window_lines = 0;

  // output assembly
  bit out_armed = 1'b0;
  bit out_synced = 1'b0;
  bit first_after_reset = 1'b0;
  logic [7:0] out_packet [188];
  int out_index = 0;
  real out_fall = 0.0;
  real out_start_time = 0.0;
  int null_packets = 0;
  int data_packets = 0;

  int errors = 0;
  int test_errors = 0;
  bit host_done = 1'b0;
  bit directed_done = 1'b1;
  bit spi_busy = 1'b0;
  bit host_waiting = 1'b0;
  int host_generation = 0;
  real settled_since = -1.0;
  real last_packet_time = 0.0;
  real frame_end = 0.0;

  // pass-through packets at the soft reset of input A and behind video
  int pass_arrived = 0;
  int pass_departed = 0;
  real soft_reset_time = -1.0;
  int sent_across_reset = 0;
  int queued_across_reset = 0;
  real longest_pass_wait = 0.0;

  // irq_n against the core clock
  real core_rise = 0.0;
  real reset_fall = -1.0;
  logic irq_after_rise = 1'b1;
  int irq_falls = 0;

  task automatic finish_bench(input string verdict);
    $display("PCR restamp: largest shortfall %0.1f ns, largest excess %0.1f ns, %0d PCRs", largest_short * TICK_NS,
             largest_over * TICK_NS, restamps);
    $display("%s", verdict);
    $finish;
  endtask

  task automatic report_error(input string text);
    errors++;
    $display("error: %0.1f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS) finish_bench($sformatf("BENCH FAIL: %0d errors in %s", errors, test_name));
  endtask

  function automatic logic [9:0] input_entry(input int index, input int k);
    return index == 0 ? input_a_file[k][9:0] : input_b_file[k][9:0];
  endfunction

  // bit 10 of a line clocks it at FAST_BYTE_PERIOD_NS, beyond the specified 27 MHz
  function automatic bit input_fast(input int index, input int k);
    return index == 0 ? input_a_file[k][10] : input_b_file[k][10];
  endfunction

  // PID of the packet whose sync byte is on line k, from the next two valid lines
  function automatic int input_pid(input int index, input int k);
    logic [9:0] entry;
    int next;
    int pid;
    pid = 0;
    next = k;
    for (int field = 0; field < 2; field++) begin
      do begin
        next++;
        entry = input_entry(index, next);
      end while (next < input_total[index] && !entry[8]);
      pid = (pid << 8) | int'(entry[7:0]);
    end
    return pid & 13'h1FFF;
  endfunction

  function automatic int packet_pid(input logic [7:0] second, input logic [7:0] third);
    return int'({second[4:0], third});
  endfunction

  // PCR of a packet as a 27 MHz count, or -1
  function automatic longint packet_pcr(input logic [7:0] bytes [188]);
    longint base;
    longint extension;
    if (!bytes[3][5] || bytes[4] < 8'd7 || !bytes[5][4]) return -1;
    base = longint'({bytes[6], bytes[7], bytes[8], bytes[9], bytes[10][7]});
    extension = longint'({bytes[10][0], bytes[11]});
    return base * 300 + extension;
  endfunction

  // clocks, with the halves split at the picosecond so that the period is exact
  function automatic real low_half(input real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  // test_mode is held high while rst_n falls, rises and falls again before the first clock edge, so that every
  // reset comes straight from rst_n. gate models act only on the edge of an asynchronous reset and would otherwise
  // keep their random start values.
  initial begin
    #0.1;
    test_mode = 1'b1;
    #0.1;
    rst_n = 1'b0;
    #0.3;
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(low_half(period_ns));
      core_clk = 1'b1;
      #(period_ns - low_half(period_ns));
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(low_half(byte_period[0]));
      if (!clock_stop[0]) ts_a_clk = 1'b1;
      #(byte_period[0] - low_half(byte_period[0]));
      ts_a_clk = 1'b0;
    end
  end

  initial begin
    #11.3;
    forever begin
      #(low_half(byte_period[1]));
      if (!clock_stop[1]) ts_b_clk = 1'b1;
      #(byte_period[1] - low_half(byte_period[1]));
      ts_b_clk = 1'b0;
    end
  end

  // input drivers change on the falling edge, half a period from the sampling edge
  task automatic drive_input(input int index);
    logic [9:0] value;
    value = '0;
    drive_line[index] = -1;
    if (probe_armed[index]) begin
      value = {probe_index[index] == 0, 1'b1, probe_packet[index][probe_index[index]]};
      probe_index[index]++;
      if (probe_index[index] == 188) probe_armed[index] = 1'b0;
    end else if (running[index] && line[index] <= input_total[index]) begin
      value = input_entry(index, line[index]);
      byte_period[index] = input_fast(index, line[index]) ? FAST_BYTE_PERIOD_NS : BYTE_PERIOD_NS;
      drive_line[index] = line[index] - 1;
      line[index]++;
    end
    if (index == 0) begin
      ts_a_start = value[9];
      ts_a_valid = value[8];
      ts_a_data = value[7:0];
    end else begin
      ts_b_start = value[9];
      ts_b_valid = value[8];
      ts_b_data = value[7:0];
    end
  endtask

  always @(negedge ts_a_clk) drive_input(0);
  always @(negedge ts_b_clk) drive_input(1);

  // input packets as the pins carry them
  task automatic store_packet(input int index);
    int pid;
    if (in_packet[index][0] != 8'h47 || in_packet[index][1][7]) return;
    pid = packet_pid(in_packet[index][1], in_packet[index][2]);
    if (pid == 13'h1FFF) return;
    if (store_total == STORE_PACKETS) begin
      report_error("input packet store full");
      return;
    end
    for (int i = 0; i < 188; i++) store_byte[store_total * 188 + i] = in_packet[index][i];
    store_pid[store_total] = pid;
    store_time[store_total] = in_time[index];
    store_byte_period[store_total] = in_period[index];
    store_next[store_total] = -1;
    store_line[store_total] = in_line[index];
    store_input[store_total] = index;
    if (pass_through(pid) && pid_inputs[pid] == 2'b01) pass_arrived++;
    if (pid_head[pid] < 0) pid_head[pid] = store_total;
    else store_next[pid_tail[pid]] = store_total;
    pid_tail[pid] = store_total;
    store_total++;
  endtask

  task automatic sample_input(input int index, input logic start, input logic valid, input logic [7:0] data);
    if (!valid) return;
    if (running[index]) begin
      if (first_sample[index] < 0.0) first_sample[index] = $realtime;
      if (line[index] - 1 <= window_lines) begin
        valid_bytes[index]++;
        last_sample[index] = $realtime;
      end
    end
    if (start) begin
      in_count[index] = 0;
      in_time[index] = $realtime;
      in_period[index] = byte_period[index];
      in_line[index] = drive_line[index];
    end
    if (byte_period[index] > in_period[index]) in_period[index] = byte_period[index];
    if (in_count[index] < 0 || in_count[index] >= 188) return;
    in_packet[index][in_count[index]] = data;
    in_count[index]++;
    if (in_count[index] == 188) store_packet(index);
  endtask

  always @(posedge ts_a_clk) sample_input(0, ts_a_start, ts_a_valid, ts_a_data);
  always @(posedge ts_b_clk) sample_input(1, ts_b_start, ts_b_valid, ts_b_data);

  // PCR restamp rule: PCR' - PCR must equal the packet's time from its sync byte at the input pins to its
  // sync byte at the output pins. Arrival is stamped from the byte clock edge that samples the sync byte, so
  // the error depends neither on the byte clock period nor on the dispatcher's waits. Both stamps are whole
  // ticks, and the arrival stamp crosses into the core clock, so the difference falls short of the
  // pin-to-pin time by less than PCR_SHORT_TICKS and never exceeds it (PCR_OVER_TICKS 0).
  function automatic bit restamp_fits(input longint difference, input real measured);
    return real'(difference) >= measured - PCR_SHORT_TICKS && real'(difference) <= measured + PCR_OVER_TICKS;
  endfunction

  task automatic note_restamp(input longint difference, input real measured);
    if (measured - real'(difference) > largest_short) largest_short = measured - real'(difference);
    if (real'(difference) - measured > largest_over) largest_over = real'(difference) - measured;
  endtask

  task automatic check_pcr(input int pid, input logic [7:0] bytes [188], input real depart);
    longint output_pcr;
    longint modulus;
    longint difference;
    real measured;
    real nearest;
    longint nearest_difference;
    real nearest_measured;
    int entry;
    int first;
    logic [7:0] input_bytes [188];
    output_pcr = packet_pcr(bytes);
    if (output_pcr < 0) return;
    modulus = 64'd300 << 33;
    nearest = 1.0e30;
    first = pcr_cursor[pid] < 0 ? pid_head[pid] : store_next[pcr_cursor[pid]];
    for (entry = first; entry >= 0; entry = store_next[entry]) begin
      if (entry < store_floor || store_time[entry] >= depart) continue;
      for (int i = 0; i < 188; i++) input_bytes[i] = store_byte[entry * 188 + i];
      if (packet_pcr(input_bytes) < 0) continue;
      measured = (depart - store_time[entry]) / TICK_NS;
      difference = (output_pcr - packet_pcr(input_bytes)) % modulus;
      if (difference < 0) difference += modulus;
      if (difference > modulus / 2) difference -= modulus;
      if (restamp_fits(difference, measured)) begin
        note_restamp(difference, measured);
        restamps++;
        pcr_cursor[pid] = entry;
        return;
      end
      if (real'(difference) - measured < nearest && real'(difference) - measured > -nearest) begin
        nearest = real'(difference) - measured;
        nearest_difference = difference;
        nearest_measured = measured;
      end
    end
    restamps++;
    if (nearest < 1.0e30) note_restamp(nearest_difference, nearest_measured);
    report_error($sformatf("PID %h: PCR %0d matches no input PCR by the restamp rule (nearest off by %0.1f ticks)",
                           pid, output_pcr, nearest));
  endtask

  // The arrival word that the model gives a PCR names the input packet whose sync byte it stamps, by input and
  // line. The chip's own word shows at the pins as PCR' - PCR = departure - arrival, which must match that
  // packet's pin-to-pin time by the restamp rule above.
  task automatic check_arrival(input int pid, input logic [7:0] bytes [188], input real depart);
    logic [63:0] entry;
    logic [7:0] input_bytes [188];
    longint modulus;
    longint difference;
    real measured;
    int found;
    if (packet_pcr(bytes) < 0) return;
    if (arrival_next[pid] >= arrival_count[pid]) begin
      report_error($sformatf("PID %h packet %0d carries a PCR beyond the %0d arrival words of the model", pid,
                             expect_next[pid], arrival_count[pid]));
      return;
    end
    entry = arrival_file[arrival_base[pid] + arrival_next[pid]];
    arrival_next[pid]++;
    if (int'(entry[63:48]) != expect_next[pid]) begin
      report_error($sformatf("PID %h packet %0d carries a PCR, which the model places in packet %0d", pid,
                             expect_next[pid], entry[63:48]));
      return;
    end

    found = -1;
    for (int k = pid_head[pid]; k >= 0 && found < 0; k = store_next[k])
      if (k >= store_floor && store_input[k] == int'(entry[31]) && store_line[k] == int'(entry[30:0])) found = k;
    if (found < 0) begin
      report_error($sformatf("PID %h packet %0d: no input packet on %s line %0d, the model's arrival word", pid,
                             expect_next[pid], entry[31] ? "B" : "A", entry[30:0]));
      return;
    end

    for (int i = 0; i < 188; i++) input_bytes[i] = store_byte[found * 188 + i];
    modulus = 64'd300 << 33;
    difference = (packet_pcr(bytes) - packet_pcr(input_bytes)) % modulus;
    if (difference < 0) difference += modulus;
    if (difference > modulus / 2) difference -= modulus;
    measured = (depart - store_time[found]) / TICK_NS;
    arrivals_compared++;
    note_restamp(difference, measured);
    if (!restamp_fits(difference, measured))
      report_error($sformatf("PID %h packet %0d: PCR' - PCR is %0d ticks, but its sync byte on %s line %0d took %0.1f",
                             pid, expect_next[pid], difference, entry[31] ? "B" : "A", entry[30:0], measured));
  endtask

  // pass-through packets leave unchanged apart from the PCR, in input order
  task automatic check_pass(input int pid, input logic [7:0] bytes [188], output bit found);
    int entry;
    int first;
    bit same;
    bit has_pcr;
    found = 1'b0;
    has_pcr = packet_pcr(bytes) >= 0;
    first = pass_cursor[pid] < 0 ? pid_head[pid] : store_next[pass_cursor[pid]];
    for (entry = first; entry >= 0; entry = store_next[entry]) begin
      if (entry < store_floor) continue;
      same = 1'b1;
      for (int i = 0; i < 188 && same; i++)
        if (!(has_pcr && i >= 6 && i <= 11) && store_byte[entry * 188 + i] != bytes[i]) same = 1'b0;
      if (same) begin
        pass_cursor[pid] = entry;
        found = 1'b1;
        return;
      end
    end
    report_error($sformatf("PID %h: output packet %0d is no later input packet of that PID", pid, out_packets[pid]));
  endtask

  // first byte that differs from the next expected packet, or -1
  function automatic int expect_mismatch(input int pid, input logic [7:0] bytes [188]);
    int base;
    base = expect_base[pid] + expect_next[pid] * 188;
    for (int i = 0; i < 188; i++)
      if (expect_memory[base + i][8] && expect_memory[base + i][7:0] != bytes[i]) return i;
    return -1;
  endfunction

  task automatic check_expected(input int pid, input logic [7:0] bytes [188]);
    int mismatch;
    int base;
    if (expect_next[pid] >= expect_packets[pid]) begin
      report_error($sformatf("PID %h: packet %0d beyond the %0d expected", pid, expect_next[pid] + 1,
                             expect_packets[pid]));
      return;
    end
    base = expect_base[pid] + expect_next[pid] * 188;
    for (int i = 0; i < 188; i++)
      if (!expect_memory[base + i][8] && !(packet_pcr(bytes) >= 0 && i >= 6 && i <= 11))
        report_error($sformatf("PID %h packet %0d: byte %0d is left out of the comparison but is no PCR byte",
                               pid, expect_next[pid], i));
    mismatch = expect_mismatch(pid, bytes);
    if (mismatch >= 0)
      report_error($sformatf("PID %h packet %0d: byte %0d is %h, expected %h", pid, expect_next[pid], mismatch,
                             bytes[mismatch], expect_memory[base + mismatch][7:0]));
    expect_next[pid]++;
  endtask

  // video counters start at 0 and step by one, or by two after a break
  task automatic check_counter_step(input int pid, input logic [7:0] bytes [188]);
    int step;
    if (last_cc[pid] < 0 && bytes[3][3:0] != 4'd0)
      report_error($sformatf("PID %h: first continuity counter %0d", pid, bytes[3][3:0]));
    if (last_cc[pid] >= 0) begin
      step = (int'(bytes[3][3:0]) - last_cc[pid] + 16) % 16;
      if (step != 1 && step != 2)
        report_error($sformatf("PID %h: continuity counter %0d after %0d", pid, bytes[3][3:0], last_cc[pid]));
    end
    last_cc[pid] = int'(bytes[3][3:0]);
  endtask

  function automatic bit pass_through(input int pid);
    return pid != 13'h1FFF && pid_mode[pid] == EXACT && !video_pid[pid] && pid_inputs[pid] != 2'b00;
  endfunction

  // each pass-through packet equals a later input packet of its PID; note how long it waited and where
  // it stood when input A was reset
  task automatic track_pass(input int pid, input real depart);
    bit found;
    real arrival;
    real complete;
    check_pass(pid, out_packet, found);
    if (!found) return;
    arrival = store_time[pass_cursor[pid]];
    complete = arrival + 188.0 * store_byte_period[pass_cursor[pid]];
    if (depart - arrival > longest_pass_wait) longest_pass_wait = depart - arrival;
    if (soft_reset_time < 0.0 || pid_inputs[pid] != 2'b01 || complete >= soft_reset_time) return;
    if (depart < soft_reset_time && $realtime > soft_reset_time + 500.0) sent_across_reset++;
    if (depart >= soft_reset_time) queued_across_reset++;
  endtask

  task automatic take_packet(input real depart);
    int pid;
    bit found;
    pid = packet_pid(out_packet[1], out_packet[2]);
    if (out_packet[0] != 8'h47) report_error($sformatf("output packet starts with %h", out_packet[0]));

    if (first_after_reset) begin
      first_after_reset = 1'b0;
      if (pid != 13'h1FFF) report_error($sformatf("first packet after reset has PID %h, not a null packet", pid));
    end

    if (pid == 13'h1FFF) begin
      null_packets++;
      if (out_packet[1] != 8'h1F || out_packet[2] != 8'hFF || out_packet[3] != 8'h10)
        report_error($sformatf("null packet header %h %h %h", out_packet[1], out_packet[2], out_packet[3]));
      for (int i = 4; i < 188; i++)
        if (out_packet[i] != 8'hFF) begin
          report_error($sformatf("null packet byte %0d is %h", i, out_packet[i]));
          break;
        end
      return;
    end

    data_packets++;
    last_packet_time = $realtime;
    case (pid_mode[pid])
      EXACT: begin
        check_arrival(pid, out_packet, depart);
        check_expected(pid, out_packet);
      end
      PROBE: begin
        for (int i = 0; i < 188; i++)
          if (out_packet[i] != probe_packet[pid == probe_pid[0] ? 0 : 1][i]) begin
            report_error($sformatf("probe packet of PID %h differs at byte %0d", pid, i));
            break;
          end
        if (out_packets[pid] != 0) report_error($sformatf("probe packet of PID %h sent twice", pid));
      end
      PASS_LOOSE: check_pass(pid, out_packet, found);
      VIDEO_LOOSE: check_counter_step(pid, out_packet);
      FREE: ;
      PASS_OR_EXACT: take_either(pid, depart);
      default: report_error($sformatf("unexpected PID %h", pid));
    endcase
    if (pass_through(pid) && pid_inputs[pid] == 2'b01) pass_departed++;
    if (pass_through(pid) && (test_name == "reserve" || test_name == "soft_reset"
                              || test_name == "reset_sending"))
      track_pass(pid, depart);
    if (pid_mode[pid] != FREE) check_pcr(pid, out_packet, depart);
    out_packets[pid]++;
  endtask

  // output pins change on the falling edge of ts_out_clk and are sampled on its rising edge
  always @(negedge ts_out_clk) out_fall = $realtime;

  always @(negedge rst_n) out_synced = 1'b0;

  always @(posedge ts_out_clk) begin
    if (!rst_n || !out_armed) begin
      out_synced = 1'b0;
    end else begin
      if (!out_synced && ts_out_start === 1'b1) begin
        out_synced = 1'b1;
        out_index = 0;
      end
      if (out_synced) begin
        if (ts_out_valid !== 1'b1) report_error("ts_out_valid low after reset");
        if (ts_out_start !== (out_index == 0))
          report_error($sformatf("ts_out_start is %b at byte %0d of a packet", ts_out_start, out_index));
        if ($isunknown(ts_out_data)) report_error("ts_out_data unknown");
        if (ts_out_start === 1'b1) begin
          out_index = 0;
          out_start_time = out_fall;
        end
        out_packet[out_index] = ts_out_data;
        out_index++;
        if (out_index == 188) begin
          take_packet(out_start_time);
          out_index = 0;
        end
      end
    end
  end

  // irq_n comes from a core register, so it may change only just after a rising edge of core_clk, or as
  // rst_n falls
  always @(posedge core_clk) begin
    core_rise = $realtime;
    #(IRQ_SETTLE_NS);
    irq_after_rise = irq_n;
  end

  always @(negedge core_clk) begin
    #(IRQ_SETTLE_NS);
    if (rst_n === 1'b1 && irq_n !== irq_after_rise)
      report_error($sformatf("irq_n is %b after the falling edge of core_clk and was %b after the rising edge", irq_n,
                             irq_after_rise));
  end

  always @(negedge rst_n) reset_fall = $realtime;

  always @(irq_n) begin
    if (rst_n === 1'b1 && $realtime != reset_fall && $realtime - core_rise > IRQ_SETTLE_NS)
      report_error($sformatf("irq_n changed to %b %0.3f ns after the rising edge of core_clk", irq_n,
                             $realtime - core_rise));
    if (irq_n === 1'b0) irq_falls++;
  end

  // SPI master, mode 0: clocks out bits, samples MISO from clock read_from on, and raises spi_cs_n
  // before clock abort_at
  task automatic spi_frame(input logic bits [$], input int read_from, output logic [31:0] read_value,
                           input int abort_at);
    wait (!spi_busy);
    spi_busy = 1'b1;
    read_value = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[0];
    #(sclk_period_ns);
    for (int i = 0; i < bits.size() && i != abort_at; i++) begin
      spi_sclk = 1'b1;
      if (read_from >= 0 && i >= read_from) read_value = {read_value[30:0], spi_miso};
      #(sclk_period_ns / 2.0);
      spi_sclk = 1'b0;
      spi_mosi = i + 1 < bits.size() ? bits[i + 1] : 1'b0;
      #(sclk_period_ns / 2.0);
    end
    spi_cs_n = 1'b1;
    frame_end = $realtime;
    spi_mosi = 1'b0;
    #(sclk_period_ns);
    if (spi_miso !== 1'b0) report_error("spi_miso not low with spi_cs_n high");
    spi_busy = 1'b0;
  endtask

  function automatic void append_bits(ref logic bits [$], input logic [31:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
  endfunction

  // one write frame for words at consecutive addresses
  task automatic spi_write_words(input logic [15:0] address, input logic [31:0] words [$], input int abort_at);
    logic bits [$];
    logic [31:0] unused;
    append_bits(bits, 32'h02, 8);
    append_bits(bits, 32'(address), 16);
    foreach (words[k]) append_bits(bits, words[k], 32);
    spi_frame(bits, -1, unused, abort_at);
    #(sclk_period_ns);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    spi_write_words(address, '{data}, -1);
  endtask

  task automatic spi_read_cut(input logic [15:0] address, output logic [31:0] data, input int abort_at);
    logic bits [$];
    append_bits(bits, 32'h03, 8);
    append_bits(bits, 32'(address), 16);
    append_bits(bits, 32'h0, 8);
    append_bits(bits, 32'h0, 32);
    spi_frame(bits, 32, data, abort_at);
    #(sclk_period_ns);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_read_cut(address, data, -1);
  endtask

  // one read frame of several words from consecutive addresses
  task automatic spi_read_words(input logic [15:0] address, input int count, output logic [31:0] words [$]);
    logic bits [$];
    logic [31:0] value;
    logic received [$];
    append_bits(bits, 32'h03, 8);
    append_bits(bits, 32'(address), 16);
    append_bits(bits, 32'h0, 8);
    for (int k = 0; k < count; k++) append_bits(bits, 32'h0, 32);
    wait (!spi_busy);
    spi_busy = 1'b1;
    spi_cs_n = 1'b0;
    spi_mosi = bits[0];
    #(sclk_period_ns);
    for (int i = 0; i < bits.size(); i++) begin
      spi_sclk = 1'b1;
      if (i >= 32) received.push_back(spi_miso);
      #(sclk_period_ns / 2.0);
      spi_sclk = 1'b0;
      spi_mosi = i + 1 < bits.size() ? bits[i + 1] : 1'b0;
      #(sclk_period_ns / 2.0);
    end
    spi_cs_n = 1'b1;
    frame_end = $realtime;
    spi_mosi = 1'b0;
    #(sclk_period_ns);
    spi_busy = 1'b0;
    words = {};
    for (int k = 0; k < count; k++) begin
      value = '0;
      for (int i = 0; i < 32; i++) value = {value[30:0], 1'(received[32 * k + i])};
      words.push_back(value);
    end
    #(sclk_period_ns);
  endtask

  task automatic spi_expect(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== data) report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, data));
  endtask

  task automatic start_inputs();
    for (int index = 0; index < 2; index++) begin
      line[index] = 1;
      running[index] = 1'b1;
    end
  endtask

  // the soft reset of input A waits, for up to 15 us, until a pass-through packet of A has begun to leave
  // and another one of A has arrived behind it, so that the reset meets one leaving and one queued. The
  // case keeps input A idle for 20 us before the write and 30 us after it, so its output does not change
  task automatic wait_for_sending();
    real limit;
    limit = $realtime + 15000.0;
    while ($realtime < limit && !(sending_input_a() && pass_arrived - pass_departed >= 2))
      @(posedge ts_out_clk);
    $display("soft reset of input A written at %0.1f ns", $realtime);
  endtask

  // the frame takes 62 byte times, so it ends at least 40 bytes before the packet does
  function automatic bit sending_input_a();
    int pid;
    if (!out_synced || out_index < 3 || out_index > 80) return 1'b0;
    pid = packet_pid(out_packet[1], out_packet[2]);
    return pass_through(pid) && pid_inputs[pid] == 2'b01;
  endfunction

  function automatic bit code_table_write(input logic [63:0] operation);
    return operation[51:48] == 4'd1 && operation[47:32] >= ADDRESS_CODE_TABLE0
           && operation[47:32] < ADDRESS_CODE_TABLE_BOTH + 16'h0400;
  endfunction

  // a code table write that another follows at once waits for the sync byte of a video packet on the
  // input of its engine. Both frames then end within 4.7 us of that sync byte, inside the 7 us of the
  // packet, so the first write is still pending when the second arrives
  task automatic wait_for_video_start(input int index);
    bit found;
    found = 1'b0;
    while (!found && line[index] <= input_total[index]) begin
      if (index == 0) @(posedge ts_a_clk);
      else @(posedge ts_b_clk);
      if (index == 0) found = ts_a_start && ts_a_valid && video_pid[input_pid(0, line[0] - 1)];
      else found = ts_b_start && ts_b_valid && video_pid[input_pid(1, line[1] - 1)];
    end
    $display("code table write pair sent from the video packet start on input %s at %0.1f ns",
             index == 0 ? "A" : "B", $realtime);
  endtask

  // host.hex in order; a later generation abandons an earlier one between operations
  task automatic run_host(input int generation);
    logic [63:0] operation;
    real wait_end;
    for (int k = 1; k <= host_total && generation == host_generation; k++) begin
      operation = host_file[k];
      case (operation[51:48])
        4'd1: begin
          // writes to consecutive addresses share one frame until the inputs start
          logic [31:0] words [$];
          words.push_back(operation[31:0]);
          while (!running[0] && k < host_total && host_file[k + 1][51:48] == 4'd1
                 && host_file[k + 1][47:32] == operation[47:32] + 16'(words.size()) && words.size() < 64) begin
            k++;
            words.push_back(host_file[k][31:0]);
          end
          if (test_name == "reset_sending" && operation[47:32] == ADDRESS_CONTROL && operation[0])
            wait_for_sending();
          if (running[0] && k < host_total && code_table_write(operation) && code_table_write(host_file[k + 1]))
            wait_for_video_start(int'(operation[47:32] >= ADDRESS_CODE_TABLE1
                                      && operation[47:32] < ADDRESS_CODE_TABLE_BOTH));
          spi_write_words(operation[47:32], words, -1);
          if (operation[47:32] == ADDRESS_CONTROL && operation[0] && soft_reset_time < 0.0)
            soft_reset_time = frame_end;
        end
        4'd2: spi_expect(operation[47:32], operation[31:0], $sformatf("host.hex line %0d", k + 1));
        4'd3: begin
          wait_end = $realtime + real'(operation[31:0]) * 1000.0;
          host_waiting = 1'b1;
          while ($realtime < wait_end && generation == host_generation && !settled()) #1000.0;
          host_waiting = 1'b0;
        end
        4'd4: start_inputs();
        default: report_error($sformatf("host.hex line %0d has op %0d", k + 1, operation[51:48]));
      endcase
    end
    if (generation == host_generation) host_done = 1'b1;
  endtask

  function automatic bit inputs_finished();
    for (int index = 0; index < 2; index++)
      if (!clock_stop[index] && (running[index] ? line[index] <= input_total[index] : input_total[index] > 0))
        return 1'b0;
    return 1'b1;
  endfunction

  // a wait ends early once the inputs are done, every expected packet is out and the output has stayed
  // quiet for TAIL_NS, because no register that the host reads afterwards can change from then on
  function automatic bit settled();
    if (!inputs_finished() || !outputs_complete()) begin
      settled_since = -1.0;
      return 1'b0;
    end
    if (settled_since < 0.0) settled_since = $realtime;
    return $realtime - settled_since >= TAIL_NS && $realtime - last_packet_time >= TAIL_NS;
  endfunction

  function automatic bit outputs_complete();
    for (int pid = 0; pid < 8192; pid++)
      if (pid_mode[pid] == EXACT && expect_next[pid] < expect_packets[pid]) return 1'b0;
    return 1'b1;
  endfunction

  // every PID that the case expects or that the inputs carry
  task automatic load_case();
    int pid;
    $readmemh({case_dir, "/host.hex"}, host_file);
    $readmemh({case_dir, "/input_a.hex"}, input_a_file);
    $readmemh({case_dir, "/input_b.hex"}, input_b_file);
    $readmemh({case_dir, "/pids.hex"}, pids_file);
    host_total = int'(host_file[0]);
    input_total[0] = int'(input_a_file[0]);
    input_total[1] = int'(input_b_file[0]);
    pid_total = int'(pids_file[0]);
    if (host_total >= HOST_LINES || input_total[0] >= INPUT_LINES || input_total[1] >= INPUT_LINES
        || pid_total > 256) begin
      $display("error: case %s is larger than the bench holds", case_dir);
      finish_bench("BENCH FAIL");
    end

    for (int k = 1; k <= host_total; k++)
      if (host_file[k][51:48] == 4'd1 && host_file[k][47:32] >= 16'h0010 && host_file[k][47:32] < 16'h0020
          && host_file[k][31])
        video_pid[host_file[k][12:0]] = 1'b1;

    for (int index = 0; index < 2; index++)
      for (int k = 1; k + 2 <= input_total[index]; k++) begin
        logic [9:0] entry;
        entry = input_entry(index, k);
        if (entry[9:8] == 2'b11 && entry[7:0] == 8'h47) begin
          pid = input_pid(index, k);
          pid_inputs[pid][index] = 1'b1;
        end
      end

    expect_used = 0;
    for (int k = 1; k <= pid_total; k++) begin
      int lines;
      pid = int'(pids_file[k][12:0]);
      expect_file[0] = '0;
      $readmemh({case_dir, "/", $sformatf("expect_%04h.hex", pid)}, expect_file);
      lines = int'(expect_file[0]);
      if (lines % 188 != 0 || expect_used + lines > EXPECT_LINES || pid == 13'h1FFF) begin
        $display("error: expect file of PID %h has %0d lines", pid, lines);
        finish_bench("BENCH FAIL");
      end
      expect_base[pid] = expect_used;
      expect_packets[pid] = lines / 188;
      for (int i = 0; i < lines; i++) expect_memory[expect_used + i] = expect_file[i + 1][8:0];
      expect_used += lines;
      pid_mode[pid] = EXACT;
    end

    // arrival words of the PCRs in the expected packets, grouped by PID in packet order
    arrival_file[0] = '0;
    $readmemh({case_dir, "/arrivals.hex"}, arrival_file);
    arrival_total = int'(arrival_file[0]);
    if (arrival_total >= ARRIVAL_LINES) begin
      $display("error: case %s has %0d arrival words", case_dir, arrival_total);
      finish_bench("BENCH FAIL");
    end
    for (int k = arrival_total; k >= 1; k--) begin
      pid = int'(arrival_file[k][44:32]);
      arrival_base[pid] = k - 1;
      arrival_count[pid]++;
    end
    for (int k = 0; k < arrival_total; k++) arrival_file[k] = arrival_file[k + 1];
  endtask

  // probe packets use PIDs that neither the case nor the inputs use
  task automatic make_probes();
    int pid;
    pid = 13'h1FF0;
    for (int index = 0; index < 2; index++) begin
      while (pid_mode[pid] != UNEXPECTED || pid_inputs[pid] != 2'b00) pid--;
      probe_pid[index] = pid;
      pid_mode[pid] = PROBE;
      probe_packet[index][0] = 8'h47;
      probe_packet[index][1] = 8'(pid >> 8);
      probe_packet[index][2] = 8'(pid);
      probe_packet[index][3] = 8'h10;
      for (int i = 4; i < 188; i++) probe_packet[index][i] = 8'(i * 7 + index);
      pid--;
    end
  endtask

  task automatic forget_outputs();
    for (int pid = 0; pid < 8192; pid++) begin
      expect_next[pid] = 0;
      arrival_next[pid] = 0;
      pcr_cursor[pid] = -1;
      pass_cursor[pid] = -1;
    end
    store_floor = store_total;
  endtask

  // spi_cs_n raised inside the command, the address, a data word and a read, each followed at once by a frame
  task automatic chip_select_aborts();
    logic [31:0] enable;
    logic [31:0] unused;
    spi_read(ADDRESS_IRQ_ENABLE, enable);
    spi_write_words(ADDRESS_IRQ_ENABLE, '{enable ^ 32'h0000_0155}, 44);
    spi_expect(ADDRESS_IRQ_ENABLE, enable, "write cut inside its data word");
    spi_write_words(ADDRESS_IRQ_ENABLE, '{enable ^ 32'h0000_00AA}, 5);
    spi_expect(ADDRESS_ID, CHIP_ID, "frame after a cut command");
    spi_write_words(ADDRESS_IRQ_ENABLE, '{enable ^ 32'h0000_00AA}, 19);
    spi_expect(ADDRESS_ID, CHIP_ID, "frame after a cut address");
    spi_write_words(ADDRESS_IRQ_STATUS, '{32'h0, enable ^ 32'h0000_0033}, 70);
    spi_expect(ADDRESS_IRQ_ENABLE, enable, "second word of a write frame cut");
    spi_read_cut(ADDRESS_ID, unused, 45);
    spi_expect(ADDRESS_IRQ_ENABLE, enable, "frame after a cut read");
    spi_write(ADDRESS_IRQ_ENABLE, enable ^ 32'h0000_0101);
    spi_expect(ADDRESS_IRQ_ENABLE, enable ^ 32'h0000_0101, "write after the cut frames");
    spi_write(ADDRESS_IRQ_ENABLE, enable);
  endtask

  // spi_cs_n raised inside frames, and later rst_n, each in mid-traffic and each followed at once by
  // accesses. After rst_n the case starts again from its first host operation.
  task automatic chip_resets();
    logic [31:0] value;
    wait (line[0] > input_total[0] / 10);
    chip_select_aborts();

    wait (line[0] > input_total[0] / 5 && host_waiting && !spi_busy);
    @(negedge ts_a_clk);
    #1.3;
    spi_busy = 1'b1;
    rst_n = 1'b0;
    host_generation++;
    out_armed = 1'b0;
    $display("rst_n asserted at %0.1f ns, input A line %0d of %0d", $realtime, line[0], input_total[0]);
    #2000.0;
    running[0] = 1'b0;
    running[1] = 1'b0;
    @(negedge ts_a_clk);
    #1.3;
    rst_n = 1'b1;
    forget_outputs();
    first_after_reset = 1'b1;
    out_armed = 1'b1;
    spi_busy = 1'b0;

    // a byte clock domain leaves reset two edges after rst_n rises and ignores the third edge as well
    fork
      begin
        #5.0;
        spi_read(ADDRESS_ID, value);
        if (value !== CHIP_ID) report_error($sformatf("first frame after rst_n reads ID %h", value));
      end
      begin
        repeat (3) @(posedge ts_a_clk);
        probe_index[0] = 0;
        probe_armed[0] = 1'b1;
      end
      begin
        repeat (3) @(posedge ts_b_clk);
        probe_index[1] = 0;
        probe_armed[1] = 1'b1;
      end
    join
    wait (!probe_armed[0] && !probe_armed[1]);
    run_host(host_generation);
  endtask

  // input A's clock stops a few edges after its last line, inside a packet
  task automatic stop_input_a();
    wait (line[0] > input_total[0]);
    repeat (8) @(posedge ts_a_clk);
    clock_stop[0] = 1'b1;
    $display("input A clock stopped at %0.1f ns", $realtime);
  endtask

  task automatic report_workload();
    logic [31:0] drops_a;
    logic [31:0] drops_b;
    logic [31:0] status;
    real rate;
    spi_read(ADDRESS_DROP_COUNT_A, drops_a);
    spi_read(ADDRESS_DROP_COUNT_B, drops_b);
    spi_read(ADDRESS_IRQ_STATUS, status);
    if (drops_a != 0 || drops_b != 0 || status[7:6] != 2'b00 || status[1:0] != 2'b00)
      report_error($sformatf("packets dropped: %0d on A, %0d on B, IRQ_STATUS %h", drops_a, drops_b, status));

    // bits offered on the lines that both inputs play, over their measured byte clock edges
    rate = 0.0;
    for (int index = 0; index < 2; index++)
      rate += 8.0 * real'(valid_bytes[index])
              / ((last_sample[index] - first_sample[index] + byte_period[index]) / 1000.0);
    $display("%0d and %0d bytes offered in the window of %0d lines", valid_bytes[0], valid_bytes[1], window_lines);
    if (errors == 0 && outputs_complete()) $display("FIGURE carried_mbps %0.3f", rate);
  endtask

  // the input that carries the PIDs checked by rule
  function automatic int full_input();
    for (int k = 1; k <= rule_total; k++)
      if (pid_inputs[rule_file[k][12:0]] != 2'b00) return pid_inputs[rule_file[k][12:0]][0] ? 0 : 1;
    return 0;
  endfunction

  // a drop counted on the full input and none on the other, and irq_n follows the drop bit
  task automatic check_full();
    int full;
    logic [31:0] drops [2];
    logic [31:0] status;
    full = full_input();
    spi_read(ADDRESS_DROP_COUNT_A, drops[0]);
    spi_read(ADDRESS_DROP_COUNT_B, drops[1]);
    spi_read(ADDRESS_IRQ_STATUS, status);
    $display("drops: %0d on A, %0d on B, IRQ_STATUS %h", drops[0], drops[1], status);
    if (drops[full] == 0 || !status[full]) report_error("no drop counted on the full input");
    if (drops[1 - full] != 0 || status[1 - full]) report_error("drop counted on the other input");
    spi_write(ADDRESS_IRQ_ENABLE, 32'h1 << full);
    if (irq_n !== 1'b0) report_error("irq_n high with a drop flagged and enabled");
    spi_write(ADDRESS_IRQ_STATUS, 32'h3);
    spi_read(ADDRESS_IRQ_STATUS, status);
    if (status[1:0] != 2'b00) report_error($sformatf("IRQ_STATUS %h after clearing the drop bits", status));
    if (irq_n !== 1'b1) report_error("irq_n low after the drop bits were cleared");

    // a write clears a drop counter, whatever its data
    spi_write(ADDRESS_DROP_COUNT_A, 32'hFFFF_FFFF);
    spi_write(ADDRESS_DROP_COUNT_B, 32'h0000_0001);
    spi_expect(ADDRESS_DROP_COUNT_A, 32'h0, "DROP_COUNT_A after a write");
    spi_expect(ADDRESS_DROP_COUNT_B, 32'h0, "DROP_COUNT_B after a write");
  endtask

  // a pass-through packet that waited 14 packet times from its sync byte in to its sync byte out had at
  // least 12 packets ahead of it in the packet FIFO, nearly all of them video
  task automatic check_reserve();
    $display("longest pass-through wait %0.1f packet times", longest_pass_wait / (188.0 * BYTE_PERIOD_NS));
    if (longest_pass_wait < 14.0 * 188.0 * BYTE_PERIOD_NS)
      report_error("no pass-through packet waited behind video, so the video never backed up");
  endtask

  // pass-through packets of the PIDs checked by rule that never left were dropped for want of a slot.
  // Each input's drop counter must equal its own number of them, and its drop flag must be set exactly
  // when that number is not zero. The case flags no other event. In matrix_full the flood also fills the
  // program's engine queue, and the specification drops a program packet that finds fewer than 96 credits,
  // counted in the same counter: there the counter may exceed the pass-through losses, and the excess is
  // the number of program packets that the final check lets the output miss at its end
  task automatic check_flood();
    int sent [2];
    int delivered [2];
    logic [31:0] drops [2];
    logic [31:0] status;
    sent = '{0, 0};
    delivered = '{0, 0};
    for (int k = 1; k <= rule_total; k++) begin
      int pid;
      int index;
      pid = int'(rule_file[k][12:0]);
      index = pid_inputs[pid][0] ? 0 : 1;
      for (int entry = pid_head[pid]; entry >= 0; entry = store_next[entry]) sent[index]++;
      delivered[index] += out_packets[pid];
    end
    spi_read(ADDRESS_DROP_COUNT_A, drops[0]);
    spi_read(ADDRESS_DROP_COUNT_B, drops[1]);
    spi_read(ADDRESS_IRQ_STATUS, status);
    for (int index = 0; index < 2; index++) begin
      $display("input %s: %0d of %0d packets by rule left, drop counter %0d, IRQ_STATUS %h", index == 0 ? "A" : "B",
               delivered[index], sent[index], drops[index], status);
      if (test_name == "matrix_full" && drops[index] >= 32'(sent[index] - delivered[index]))
        program_drops[index] = int'(drops[index]) - (sent[index] - delivered[index]);
      else if (drops[index] != 32'(sent[index] - delivered[index]))
        report_error($sformatf("input %s: drop counter %0d, but %0d of %0d packets by rule never left",
                               index == 0 ? "A" : "B", drops[index], sent[index] - delivered[index], sent[index]));
      if (status[index] != (drops[index] != 0))
        report_error($sformatf("input %s: drop flag %b with drop counter %0d", index == 0 ? "A" : "B", status[index],
                               drops[index]));
    end
    if (drops[0] == 0 && drops[1] == 0) report_error("no pass-through packet was dropped for want of a slot");
    if (status[8:2] != 0) report_error($sformatf("IRQ_STATUS %h flags more than drops", status));
  endtask

  function automatic logic [15:0] context_low(input int word);
    return ADDRESS_CONTEXT + 16'(2 * word);
  endfunction

  function automatic logic [15:0] context_high(input int word);
    return ADDRESS_CONTEXT + 16'(2 * word + 1);
  endfunction

  // context words of program 15, which no case enables, written with every bit set and then clear.
  // Word 240 is CONFIG[15], which reads back only its 15 bits. A CONTEXT_HIGH write lands only with
  // the next CONTEXT_LOW write of its word
  task automatic check_context_words();
    int words [3] = '{240, 250, 255};
    logic [47:0] patterns [3] = '{48'hFFFF_FFFF_FFFF, 48'hA5C3_5A3C_96E1, 48'h0F69_F096_7887};
    logic [47:0] value [3];
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 3; k++) begin
        value[k] = pass == 0 ? patterns[k] : ~patterns[k];
        spi_write(context_high(words[k]), {16'd0, value[k][47:32]});
        spi_write(context_low(words[k]), value[k][31:0]);
      end
      for (int k = 0; k < 3; k++) begin
        spi_expect(context_low(words[k]), value[k][31:0], $sformatf("CONTEXT_LOW[%0d]", words[k]));
        spi_expect(context_high(words[k]), {16'd0, value[k][47:32]}, $sformatf("CONTEXT_HIGH[%0d]", words[k]));
      end
      spi_expect(ADDRESS_CONFIG + 16'd15, {17'd0, value[0][14:0]}, "CONFIG[15] after a write of its context word");
    end

    spi_write(context_high(words[1]), 32'h0000_3C5A);
    spi_expect(context_low(words[1]), value[1][31:0], "CONTEXT_LOW after a CONTEXT_HIGH write alone");
    spi_expect(context_high(words[1]), {16'd0, value[1][47:32]}, "CONTEXT_HIGH before its CONTEXT_LOW write");
    spi_write(context_low(words[1]), 32'hE187_2D4B);
    spi_expect(context_high(words[1]), 32'h0000_3C5A, "CONTEXT_HIGH after its CONTEXT_LOW write");
    spi_expect(context_low(words[1]), 32'hE187_2D4B, "CONTEXT_LOW after the pair");
  endtask

  task automatic check_sending();
    $display("soft reset of input A at %0.1f ns met %0d of its pass-through packets leaving and %0d queued",
             soft_reset_time, sent_across_reset, queued_across_reset);
    if (test_name == "reset_sending" && (sent_across_reset == 0 || queued_across_reset == 0))
      report_error("the soft reset of input A met none of its pass-through packets leaving, or none queued");
  endtask

  // event flags set on the inputs raise irq_n again and again, and the host clears them each time
  task automatic irq_rounds();
    int rounds;
    rounds = 0;
    wait (running[0] && running[1]);
    while (!inputs_finished()) begin
      if (irq_n === 1'b0) begin
        spi_write(ADDRESS_IRQ_STATUS, 32'h0000_01FF);
        rounds++;
      end
      #500.0;
    end
    #(TAIL_NS);
    spi_write(ADDRESS_IRQ_STATUS, 32'h0000_01FF);
    #200.0;
    if (irq_n !== 1'b1) report_error("irq_n low after every status bit was cleared with the inputs idle");
    $display("irq_n fell %0d times, cleared by the host %0d times", irq_falls, rounds);
    if (rounds < 4) report_error($sformatf("irq_n fell only %0d times", rounds));
  endtask

  // context words as the case's host writes leave them: CONFIG[p] is word 16p, and a CONTEXT_HIGH write
  // waits for the next CONTEXT_LOW write
  task automatic written_contexts(output logic [47:0] words [256], output bit known [256]);
    logic [15:0] staged;
    logic [15:0] address;
    staged = '0;
    for (int w = 0; w < 256; w++) known[w] = 1'b0;
    for (int k = 1; k <= host_total; k++) begin
      if (host_file[k][51:48] != 4'd1) continue;
      address = host_file[k][47:32];
      if (address >= ADDRESS_CONFIG && address < ADDRESS_CONFIG + 16'd16) begin
        words[16 * int'(address[3:0])] = {33'd0, host_file[k][14:0]};
        known[16 * int'(address[3:0])] = 1'b1;
      end else if (address >= ADDRESS_CONTEXT && address < ADDRESS_CONTEXT + 16'd512) begin
        if (address[0]) staged = host_file[k][15:0];
        else begin
          words[int'(address[8:1])] = {staged, host_file[k][31:0]};
          known[int'(address[8:1])] = 1'b1;
        end
      end
    end
  endtask

  function automatic logic [31:0] register_of_context(input logic [15:0] address, input logic [47:0] words [256]);
    if (address >= ADDRESS_CONFIG && address < ADDRESS_CONFIG + 16'd16)
      return {17'd0, words[16 * int'(address[3:0])][14:0]};
    return address[0] ? {16'd0, words[int'(address[8:1])][47:32]} : words[int'(address[8:1])][31:0];
  endfunction

  // the case writes context words by their low halves alone, which leaves their high halves open
  function automatic bit register_known(input logic [15:0] address, input bit known [256]);
    if (address >= ADDRESS_CONFIG && address < ADDRESS_CONFIG + 16'd16) return known[16 * int'(address[3:0])];
    return address >= ADDRESS_CONTEXT && address < ADDRESS_CONTEXT + 16'd512 && !address[0]
           && known[int'(address[8:1])];
  endfunction

  // Reads of CONFIG and of context words that no unit touches, while both inputs bring video at the full
  // rate, so that both parsers, the rate controller and the multiplexer use the context memory. Each frame
  // starts so that its request lands between the end of a packet of input A and byte 8 of the next, where
  // both parsers save and load program words, at a point that moves by one byte and by one core cycle
  task automatic context_contention();
    logic [47:0] words [256];
    bit known [256];
    logic [15:0] addresses [$];
    logic [15:0] bursts_from [$];
    logic [15:0] address;
    logic [31:0] values [$];
    logic [31:0] expected;
    int reads;
    int bursts;
    real origin;
    real start;
    written_contexts(words, known);
    for (int p = 0; p < 16; p++) if (known[16 * p]) addresses.push_back(ADDRESS_CONFIG + 16'(p));
    for (int w = 0; w < 256; w++)
      if (known[w] && w % 16 != 0) addresses.push_back(context_low(w));
    foreach (addresses[k])
      if (register_known(addresses[k] + 16'd1, known) && register_known(addresses[k] + 16'd2, known)
          && register_known(addresses[k] + 16'd3, known))
        bursts_from.push_back(addresses[k]);
    if (addresses.size() < 16 || bursts_from.size() == 0)
      report_error($sformatf("the case writes only %0d context registers", addresses.size()));

    reads = 0;
    bursts = 0;
    wait (running[0] && line[0] > 2 * 188);
    do @(posedge ts_a_clk);
    while (!(ts_a_start === 1'b1 && ts_a_valid === 1'b1));
    origin = $realtime;

    // input A's packets follow each other without gaps, so a frame can go out in every packet time
    for (int packet = 0; line[0] + 3 * 188 < input_total[0]; packet++) begin
      start = origin + real'(188 * packet + 150 + reads % 20) * BYTE_PERIOD_NS + real'(reads / 20 % 4) * period_ns;
      if (start < $realtime) continue;
      #(start - $realtime);
      address = addresses[(reads * 7) % addresses.size()];
      if (reads % 5 == 4) begin
        // a burst of four words from consecutive registers
        address = bursts_from[(reads / 5) % bursts_from.size()];
        spi_read_words(address, 4, values);
        bursts++;
      end else begin
        spi_read_words(address, 1, values);
      end
      foreach (values[k]) begin
        expected = register_of_context(address + 16'(k), words);
        if (values[k] !== expected)
          report_error($sformatf("register %h, word %0d of a read frame during traffic, reads %h, written %h",
                                 address + 16'(k), k, values[k], expected));
      end
      reads++;
    end
    $display("%0d context register reads during traffic, %0d of them bursts of four", reads, bursts);
    if (reads < 60) report_error($sformatf("only %0d context register reads during traffic", reads));
  endtask

  // entries that the case's host writes leave in one engine's code table
  task automatic written_table(input int engine, output logic [31:0] entries [1024], output bit known [1024]);
    logic [15:0] address;
    for (int a = 0; a < 1024; a++) known[a] = 1'b0;
    for (int k = 1; k <= host_total; k++) begin
      if (host_file[k][51:48] != 4'd1) continue;
      address = host_file[k][47:32];
      if (address >= ADDRESS_CODE_TABLE_BOTH && address < ADDRESS_CODE_TABLE_BOTH + 16'h0400
          || address >= (engine == 0 ? ADDRESS_CODE_TABLE0 : ADDRESS_CODE_TABLE1)
             && address < (engine == 0 ? ADDRESS_CODE_TABLE1 : ADDRESS_CODE_TABLE_BOTH)) begin
        entries[int'(address[9:0])] = host_file[k][31:0];
        known[int'(address[9:0])] = 1'b1;
      end
    end
  endtask

  // Reads of engine 0's code table while its soft reset holds it and while the clear that follows runs.
  // The clear's order is free, so an entry reads either as written or as zero, and never as zero and
  // then as written
  task automatic table_clear_reads();
    logic [31:0] entries [1024];
    bit known [1024];
    bit cleared [1024];
    int addresses [$];
    logic [31:0] values [$];
    logic [31:0] value;
    int address;
    int old_reads;
    real released;
    written_table(0, entries, known);
    for (int a = 1023; a >= 0; a--)
      if (known[a] && entries[a] != 32'd0) addresses.push_back(a);
    if (addresses.size() < 8) report_error($sformatf("the case writes only %0d entries of engine 0", addresses.size()));
    for (int a = 0; a < 1024; a++) cleared[a] = 1'b0;

    wait (running[1] && line[1] > 1500);
    foreach (addresses[k])
      if (k < 4 || k + 4 >= addresses.size())
        spi_expect(ADDRESS_CODE_TABLE0 + 16'(addresses[k]), entries[addresses[k]], "code table before the soft reset");

    spi_write(ADDRESS_CONTROL, 32'h1);
    spi_expect(ADDRESS_CODE_TABLE0 + 16'(addresses[0]), 32'h0, "code table of an engine in reset");
    spi_expect(ADDRESS_CODE_TABLE0 + 16'(addresses[$]), 32'h0, "code table of an engine in reset");
    spi_write(ADDRESS_CONTROL, 32'h0);
    released = frame_end;

    // both ends of the table, then a burst through the four highest entries
    old_reads = 0;
    for (int round = 0; round < 4; round++) begin
      address = round % 2 == 0 ? addresses[round / 2] : addresses[addresses.size() - 1 - round / 2];
      if (round == 3) address = addresses[3];
      spi_read_words(ADDRESS_CODE_TABLE0 + 16'(address), round == 3 ? 4 : 1, values);
      foreach (values[k]) begin
        value = values[k];
        if (value !== 32'd0 && value !== entries[address + k] && known[address + k])
          report_error($sformatf("code table entry %h reads %h %0.0f ns after the soft reset ended, neither %h nor zero",
                                 address + k, value, $realtime - released, entries[address + k]));
        if (value === 32'd0) cleared[address + k] = 1'b1;
        else if (cleared[address + k])
          report_error($sformatf("code table entry %h reads %h after it read as cleared", address + k, value));
        else old_reads++;
      end
    end
    $display("%0d reads of entries that the clear had not reached, the last frame %0.0f ns after the soft reset",
             old_reads, frame_end - released);

    #20000.0;
    foreach (addresses[k]) spi_expect(ADDRESS_CODE_TABLE0 + 16'(addresses[k]), 32'h0, "code table after its clear");
    spi_expect(ADDRESS_STATUS, 32'h0, "STATUS after the clear");
  endtask

  // CODE_TABLE_BOTH writes while one input is held in soft reset: the input in reset takes no part of it and
  // the running input takes it at once, a plain write to the table of the input in reset is dropped without a
  // flag, and after the reset the cleared table holds none of them. First input A is reset while input B brings
  // video, then input B once its traffic has ended and its expected packets have left. The entries are of
  // table 1, which the case's slices never look up
  task automatic table_both_writes();
    logic [31:0] status;
    wait (running[1] && line[1] > 1500);
    for (int index = 0; index < 2; index++) begin
      logic [9:0] entry;
      logic [9:0] second;
      logic [31:0] value;
      logic [15:0] reset_table;
      logic [15:0] running_table;
      string name;
      entry = index == 0 ? 10'h3E5 : 10'h3C7;
      second = index == 0 ? 10'h3D2 : 10'h3B4;
      value = index == 0 ? 32'h000C_0A5B : 32'h0009_01C3;
      name = index == 0 ? "A" : "B";
      reset_table = index == 0 ? ADDRESS_CODE_TABLE0 : ADDRESS_CODE_TABLE1;
      running_table = index == 0 ? ADDRESS_CODE_TABLE1 : ADDRESS_CODE_TABLE0;
      if (index == 1) wait (inputs_finished() && outputs_complete());

      spi_write(ADDRESS_CONTROL, 32'(1 << index));
      #2000.0;
      spi_write(ADDRESS_CODE_TABLE_BOTH + 16'(entry), value);
      #20000.0;
      spi_expect(ADDRESS_STATUS, 32'h0, {"STATUS 20 us after a CODE_TABLE_BOTH write with input ", name, " in soft reset"});
      spi_expect(reset_table + 16'(entry), 32'h0, {"code table of input ", name, " in soft reset"});
      spi_expect(running_table + 16'(entry), value,
                 {"code table of the running input while input ", name, " is in soft reset"});

      // a write to the table of the input in reset is dropped, and flagged as no lost write
      spi_write(reset_table + 16'(second), 32'h0003_0005);
      #2000.0;
      spi_expect(ADDRESS_STATUS, 32'h0, {"STATUS after a code table write to input ", name, " in soft reset"});
      spi_read(ADDRESS_IRQ_STATUS, status);
      if (status[8]) report_error($sformatf("IRQ_STATUS %h after a code table write to an input in soft reset", status));

      spi_write(ADDRESS_CONTROL, 32'h0);
      #20000.0;
      spi_expect(ADDRESS_STATUS, 32'h0, {"STATUS after the soft reset of input ", name, " ended"});
      spi_expect(reset_table + 16'(entry), 32'h0, {"cleared entry of input ", name, " after its soft reset"});
      spi_expect(running_table + 16'(entry), value, {"entry of the running input after the soft reset of ", name});
      spi_expect(reset_table + 16'(second), 32'h0, {"entry written to input ", name, " in soft reset"});
    end
  endtask

  // a burst of input A at FAST_BYTE_PERIOD_NS overflows its input FIFO: the overflow flag and the
  // interrupt, no other flag or drop, and none of the burst's packets leaves damaged
  task automatic check_overflow();
    logic [31:0] status;
    int sent;
    int delivered;
    sent = 0;
    delivered = 0;
    for (int k = 1; k <= rule_total; k++) begin
      int pid;
      pid = int'(rule_file[k][12:0]);
      for (int entry = pid_head[pid]; entry >= 0; entry = store_next[entry]) sent++;
      delivered += out_packets[pid];
    end
    spi_read(ADDRESS_IRQ_STATUS, status);
    $display("%0d of %0d packets of the burst left, IRQ_STATUS %h, irq_n %b", delivered, sent, status, irq_n);
    if (status != 32'h0000_0040) report_error($sformatf("IRQ_STATUS %h after an overflow of input A's FIFO", status));
    if (irq_n !== 1'b0) report_error("irq_n high with the overflow flag set and enabled");
    if (delivered >= sent) report_error("every packet of the burst left, so no byte was lost");
    spi_expect(ADDRESS_DROP_COUNT_A, 32'h0, "DROP_COUNT_A after an overflow");
    spi_expect(ADDRESS_DROP_COUNT_B, 32'h0, "DROP_COUNT_B after an overflow");
    spi_write(ADDRESS_IRQ_STATUS, 32'h0000_0040);
    #200.0;
    if (irq_n !== 1'b1) report_error("irq_n low after the overflow flag was cleared");
  endtask

  // PROGRAM writes that the bench times itself, and PIDs that either pass through or follow the model
  localparam logic [15:0] ADDRESS_PROGRAM = 16'h0010;
  localparam int RACE_LINES = 64;
  logic [63:0] race_file [0:RACE_LINES];
  int race_total = 0;
  bit either_pid [8192];

  task automatic host_fault_setup();
    logic [31:0] corrupt_file [0:256];
    for (int pid = 0; pid < 8192; pid++) either_pid[pid] = 1'b0;
    if (test_name == "context_writes") begin
      corrupt_file[0] = '0;
      $readmemh({case_dir, "/pids_corrupt.hex"}, corrupt_file);
      for (int k = 1; k <= int'(corrupt_file[0]); k++) pid_mode[corrupt_file[k][12:0]] = FREE;
    end
    if (test_name == "program_race") begin
      race_file[0] = '0;
      $readmemh({case_dir, "/races.hex"}, race_file);
      race_total = int'(race_file[0]);
      for (int k = 1; k <= race_total; k++)
        if (race_file[k][63:60] == 4'd2) begin
          pid_mode[input_pid(0, int'(race_file[k][55:32]) + 1)] = PASS_OR_EXACT;
          either_pid[input_pid(0, int'(race_file[k][55:32]) + 1)] = 1'b1;
        end
    end
  endtask

  // an output packet equal to an input packet of its PID, apart from a PCR
  function automatic bit input_copy(input int pid, input logic [7:0] bytes [188]);
    bit same;
    bit has_pcr;
    has_pcr = packet_pcr(bytes) >= 0;
    for (int entry = pid_head[pid]; entry >= 0; entry = store_next[entry]) begin
      if (entry < store_floor) continue;
      same = 1'b1;
      for (int i = 0; i < 188 && same; i++)
        if (!(has_pcr && i >= 6 && i <= 11) && store_byte[entry * 188 + i] != bytes[i]) same = 1'b0;
      if (same) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the first packet of the PID decides: a copy of its input packet means it passed through
  task automatic take_either(input int pid, input real depart);
    bit found;
    if (input_copy(pid, out_packet)) begin
      $display("PID %h passes through", pid);
      pid_mode[pid] = PASS_LOOSE;
      check_pass(pid, out_packet, found);
    end else begin
      $display("PID %h is taken by its program", pid);
      pid_mode[pid] = EXACT;
      check_arrival(pid, out_packet, depart);
      check_expected(pid, out_packet);
    end
  endtask

  task automatic check_either();
    int sent;
    for (int pid = 0; pid < 8192; pid++) begin
      if (!either_pid[pid]) continue;
      sent = 0;
      for (int entry = pid_head[pid]; entry >= 0; entry = store_next[entry]) sent++;
      if (pid_mode[pid] == PASS_OR_EXACT)
        report_error($sformatf("PID %h: no packet out, neither passed through nor taken", pid));
      if (pid_mode[pid] == PASS_LOOSE && out_packets[pid] != sent)
        report_error($sformatf("PID %h: %0d of its %0d input packets passed through", pid, out_packets[pid], sent));
    end
  endtask

  task automatic wait_line(input int index, input int target);
    while (line[index] < target + 2)
      if (index == 0) @(posedge ts_a_clk);
      else @(posedge ts_b_clk);
  endtask

  // races.hex: bits 63:60 kind, 59:56 program, 55:32 line of input A, 31:0 the PROGRAM word. Kind 1 is
  // sent once the line is on the pins. Kind 2 aims at the sync byte on that line: round r starts its
  // frame 2085 + 10r ns before the sample of the sync byte, so that the last SCLK edge, 56 SCLK periods
  // and the select lead after the start, lands 155 - 10r ns after it. The entry then waits for the next
  // packet with payload_unit_start_indicator of its PID, with bit 29 set
  task automatic program_races();
    logic [31:0] value;
    logic [15:0] address;
    real sync;
    real lead;
    int round;
    int target;
    round = 0;
    wait (host_done && running[0]);
    for (int k = 1; k <= race_total; k++) begin
      address = ADDRESS_PROGRAM + 16'(race_file[k][59:56]);
      target = int'(race_file[k][55:32]);
      if (race_file[k][63:60] == 4'd1) begin
        wait_line(0, target);
        spi_write(address, race_file[k][31:0]);
        continue;
      end
      wait_line(0, target - 80);
      sync = $realtime + 80.0 * BYTE_PERIOD_NS;
      lead = 2085.0 + 10.0 * real'(round);
      if (drive_line[0] != target - 80 || sync - lead < $realtime) begin
        report_error($sformatf("racing write of round %0d cannot start in time", round));
        continue;
      end
      #(sync - lead - $realtime);
      spi_write(address, race_file[k][31:0]);
      $display("round %0d: PROGRAM write from %0.0f ns before the sync byte of line %0d, last SCLK edge %0.0f ns after it",
               round, lead, target, 56.0 * sclk_period_ns - lead);
      spi_read(address, value);
      if (value !== (race_file[k][31:0] | 32'h2000_0000))
        report_error($sformatf("round %0d: PROGRAM %h reads %h after a write of %h that started %0.0f ns before the sync byte, expected %h",
                               round, address, value, race_file[k][31:0], lead, race_file[k][31:0] | 32'h2000_0000));
      round++;
    end
  endtask

  // ID, IRQ_STATUS and IRQ_ENABLE, single and in a burst with CONTROL, at SCLK from 25 MHz down to 2 MHz.
  // Each register differs from the next one, and the frames move against core_clk by 2.3 ns a frame
  task automatic spi_rate_reads();
    real periods [7] = '{40.0, 50.0, 60.0, 80.0, 100.0, 200.0, 500.0};
    logic [31:0] registers [4];
    logic [15:0] singles [4] = '{ADDRESS_ID, ADDRESS_ID, ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE};
    logic [31:0] values [$];
    int frames;
    registers = '{CHIP_ID, 32'h0, 32'h0, 32'h0};
    for (int k = 1; k <= host_total; k++)
      if (host_file[k][51:48] == 4'd1 && host_file[k][47:32] == ADDRESS_IRQ_ENABLE) registers[3] = host_file[k][31:0];
    if (registers[3] == 32'h0) report_error("the case leaves IRQ_ENABLE zero");
    wait (host_done);
    frames = 0;
    for (int kind = 0; kind < 4; kind++)
      for (int rate = 0; rate < 7; rate++) begin
        logic [15:0] address;
        int count;
        sclk_period_ns = periods[rate];
        address = kind != 1 ? singles[kind] : periods[rate] > 200.0 ? ADDRESS_IRQ_STATUS : ADDRESS_ID;
        count = kind != 1 ? 1 : periods[rate] > 200.0 ? 2 : 4;
        #(2.3 * real'(frames % 4));
        spi_read_words(address, count, values);
        frames++;
        foreach (values[k])
          if (values[k] !== registers[int'(address) + k])
            report_error($sformatf("SCLK %0.1f MHz: register %h, word %0d of %0d of a read frame, reads %h, expected %h",
                                   1000.0 / periods[rate], address + 16'(k), k + 1, count, values[k],
                                   registers[int'(address) + k]));
      end
    sclk_period_ns = SCLK_PERIOD_NS;
    $display("%0d read frames at seven SCLK rates", frames);
  endtask

  // bench state that one test leaves behind
  task automatic clear_bench();
    program_drops = '{0, 0};
    sclk_period_ns = SCLK_PERIOD_NS;
    for (int pid = 0; pid < 8192; pid++) begin
      pid_mode[pid] = UNEXPECTED;
      pid_head[pid] = -1;
      pid_tail[pid] = -1;
      last_cc[pid] = -1;
      out_packets[pid] = 0;
      video_pid[pid] = 1'b0;
      pid_inputs[pid] = 2'b00;
      expect_base[pid] = 0;
      expect_packets[pid] = 0;
      arrival_base[pid] = 0;
      arrival_count[pid] = 0;
    end
    store_total = 0;
    store_floor = 0;
    forget_outputs();
    for (int index = 0; index < 2; index++) begin
      in_count[index] = -1;
      in_period[index] = BYTE_PERIOD_NS;
      in_line[index] = -1;
      line[index] = 1;
      drive_line[index] = -1;
      running[index] = 1'b0;
      byte_period[index] = BYTE_PERIOD_NS;
      clock_stop[index] = 1'b0;
      probe_pid[index] = -1;
      probe_armed[index] = 1'b0;
      probe_index[index] = 0;
      first_sample[index] = -1.0;
      last_sample[index] = 0.0;
      valid_bytes[index] = 0;
    end
    rule_total = 0;
    out_synced = 1'b0;
    first_after_reset = 1'b0;
    out_index = 0;
    null_packets = 0;
    data_packets = 0;
    host_done = 1'b0;
    directed_done = 1'b1;
    host_waiting = 1'b0;
    settled_since = -1.0;
    last_packet_time = 0.0;
    pass_arrived = 0;
    pass_departed = 0;
    soft_reset_time = -1.0;
    sent_across_reset = 0;
    queued_across_reset = 0;
    longest_pass_wait = 0.0;
    irq_falls = 0;
    arrivals_compared = 0;
  endtask

  function automatic bit known_test(input string name);
    string names [$] = '{"workload", "basic", "beyond", "faults", "resets", "soft_reset", "slow_stop", "toggles",
                         "full", "reserve", "reset_sending", "state", "matrix_full", "matrix_pair", "irq",
                         "context_reads", "table_clear", "table_both", "overflow",
                         "header_break", "pes_cut", "alignment", "copy_run", "copy_resume", "pid_change",
                         "input_move", "spi_rates", "pcr_after_break", "move_order", "program_race",
                         "context_writes", "pid_change_adaptation", "pid_change_held", "input_move_adaptation",
                         "input_move_held", "pcr_after_matrices"};
    foreach (names[k]) if (names[k] == name) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void split_list(input string text, ref string items [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // one test from reset to its verdict
  task automatic run_test();
    real limit;
    real deadline;
    case_dir = {"tests/cases/", case_name};
    clear_bench();
    load_case();
    if (test_name == "full" || test_name == "reserve" || test_name == "matrix_full" || test_name == "overflow") begin
      $readmemh({case_dir, "/pids_by_rule.hex"}, rule_file);
      rule_total = int'(rule_file[0]);
      for (int k = 1; k <= rule_total; k++)
        pid_mode[rule_file[k][12:0]] = video_pid[rule_file[k][12:0]] ? VIDEO_LOOSE : PASS_LOOSE;
    end
    if (test_name == "resets") make_probes();
    if (test_name == "program_race" || test_name == "context_writes") host_fault_setup();
    window_lines = input_total[0] < input_total[1] ? input_total[0] : input_total[1];
    $display("case %s: %0d and %0d input lines, %0d host operations, %0d PIDs, test %s", case_dir,
             input_total[0], input_total[1], host_total, pid_total, test_name);

    // watchdog
    limit = 0.0;
    for (int k = 1; k <= host_total; k++)
      if (host_file[k][51:48] == 4'd3) limit += real'(host_file[k][31:0]) * 1000.0;
    limit += real'(host_total) * 3000.0 + real'(input_total[0] + input_total[1]) * BYTE_PERIOD_NS;
    limit = 2.0 * limit + DRAIN_NS + 1.0e6;
    fork
      begin
        automatic int number = test_number;
        #(limit);
        if (number == test_number) begin
          $display("error: watchdog at %0.1f ns", $realtime);
          finish_bench($sformatf("BENCH FAIL: watchdog in %s", test_name));
        end
      end
    join_none

    #200.7;
    rst_n = 1'b1;
    #500.0;
    first_after_reset = 1'b1;
    out_armed = 1'b1;

    fork
      run_host(host_generation);
    join_none
    directed_done = 1'b0;
    fork
      begin
        case (test_name)
          "irq": irq_rounds();
          "context_reads": context_contention();
          "table_clear": table_clear_reads();
          "table_both": table_both_writes();
          "spi_rates": spi_rate_reads();
          "program_race": program_races();
          default: ;
        endcase
        directed_done = 1'b1;
      end
    join_none
    case (test_name)
      "resets": chip_resets();
      "slow_stop": stop_input_a();
      default: ;
    endcase
    wait (host_done);
    while (!inputs_finished()) #1000.0;
    deadline = $realtime + DRAIN_NS;
    while (!outputs_complete() && $realtime < deadline) #1000.0;
    wait (directed_done);
    #(TAIL_NS);

    if (test_name == "basic") check_context_words();
    if (test_name == "workload") report_workload();
    if (test_name == "full") check_full();
    if (test_name == "reserve") begin
      check_reserve();
      check_flood();
    end
    if (test_name == "matrix_full") check_flood();
    if (test_name == "overflow") check_overflow();
    if (test_name == "program_race") check_either();
    if (test_name == "soft_reset" || test_name == "reset_sending") check_sending();
    for (int pid = 0; pid < 8192; pid++) begin
      if (pid_mode[pid] == EXACT && expect_next[pid] != expect_packets[pid]
          && !(expect_next[pid] < expect_packets[pid]
               && expect_packets[pid] - expect_next[pid] <= program_drops[pid_inputs[pid][0] ? 0 : 1]))
        report_error($sformatf("PID %h: %0d of %0d expected packets", pid, expect_next[pid], expect_packets[pid]));
      if (pid_mode[pid] == PROBE && out_packets[pid] != 1)
        report_error($sformatf("probe PID %h seen %0d times", pid, out_packets[pid]));
    end

    $display("%0d packets and %0d null packets out, %0d input packets, %0.1f us", data_packets, null_packets,
             store_total, $realtime / 1000.0);
    $display("%0d PCRs compared with the model's arrival words", arrivals_compared);
    if (errors == test_errors) $display("test %s: pass", test_name);
    else $display("test %s: %0d errors", test_name, errors - test_errors);
  endtask

  // rst_n between two tests of one run, with the inputs and the host quiet
  task automatic restart_chip();
    wait (!spi_busy);
    spi_busy = 1'b1;
    host_generation++;
    out_armed = 1'b0;
    running[0] = 1'b0;
    running[1] = 1'b0;
    #1000.0;
    rst_n = 1'b0;
    #2000.0;
    spi_busy = 1'b0;
  endtask

  // +test and +case take lists, so that one run can hold several tests, each after its own rst_n
  initial begin
    string tests;
    string cases;
    tests = test_name;
    cases = case_name;
    void'($value$plusargs("case=%s", cases));
    void'($value$plusargs("test=%s", tests));
    split_list(tests, test_list);
    split_list(cases, case_list);
    foreach (test_list[k])
      if (!known_test(test_list[k])) begin
        $display("error: unknown test %s", test_list[k]);
        finish_bench("BENCH FAIL");
      end
    if (case_list.size() != 1 && case_list.size() != test_list.size()) begin
      $display("error: %0d tests and %0d cases", test_list.size(), case_list.size());
      finish_bench("BENCH FAIL");
    end

    foreach (test_list[k]) begin
      test_number = k;
      test_name = test_list[k];
      case_name = case_list.size() == 1 ? case_list[0] : case_list[k];
      test_errors = errors;
      if (k > 0) restart_chip();
      run_test();
    end

    if (errors == 0) finish_bench("BENCH PASS");
    else finish_bench($sformatf("BENCH FAIL: %0d errors", errors));
  end

endmodule

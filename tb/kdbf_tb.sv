`timescale 1ns / 1ps

module kdbf_tb;

  import slink_pkg::*;

  localparam int BEAMS = 16;
  localparam int PARTITIONS = 4;
  localparam int PARTITION_BEAMS = BEAMS / PARTITIONS;
  localparam int SNAPSHOT_VALUES = 32;
  localparam int DEFAULT_GAP = 2;
  localparam int QUIET_CYCLES = 1000;
  localparam int STALL_CYCLES = 200000;
  localparam int ERROR_LIMIT = 20;
  localparam int LINK_RESET_CYCLES = 250;
  localparam int SETTING_CYCLES = 64;
  localparam int REPORT_SETTLE_CYCLES = 200;
  localparam int STALL_SETTLE_CYCLES = 400;
  localparam int OUTPUT_PATH_CYCLES = 6;
  localparam int UNEVEN_WORD_LIMIT = 24;
  localparam int PATH_WORDS = 4;
  localparam int PROBE_SETTLE_CYCLES = 16;

  localparam int KIND_SAMPLE = 0;
  localparam int KIND_LAST = 1;
  localparam int KIND_STATUS = 2;

  localparam int REPORT = 0;
  localparam int LINE_DONE = 1;
  localparam int OVERRUN = 2;
  localparam int CUT = 3;
  localparam int UNARMED = 4;
  localparam int EXCESS = 5;
  localparam int FRAMING = 7;
  localparam int REPLACED = 8;
  localparam int DISARMED = 9;
  localparam int BAD_PARAM = 10;

  localparam int TYPE_PHY = 4;
  localparam int TYPE_STATUS = 5;
  localparam int TYPE_PULSE = 1;
  localparam int TYPE_WEIGHTS = 2;
  localparam int TYPE_COEFS = 3;
  localparam int COEFS_WORDS = 129;
  localparam int WEIGHTS_WORDS = 49;

  // fixed delays of the specification, in core cycles
  localparam int LATENCY_LEAST = 59;
  localparam int LATENCY_MOST = 60;
  localparam int LATENCY_WINDOW_START = 2;
  localparam int COEFS_AFTER_SAMPLE = 136;
  localparam int HOLD_TIMEOUT = 131072;
  localparam int QUIET_END = 40;

  // DISARMED leaves HOLD_TIMEOUT cycles after the window's end, which comes QUIET_END cycles after the window's last
  // word has reached the core. Timed from the launch of that word, it can be no earlier. HOLD_SLACK covers the lane
  // FIFO with its pointer synchronizer (about 8 cycles, one more at 7.5 ns) and the registers from the deskew
  // through the status queue to the output port, with room to spare.
  localparam int HOLD_SLACK = 24;

  // steps after the case
  localparam int STATUS_LEAD = 4;
  localparam int WINDOW_END_CYCLES = 100;
  localparam int HOLD_WINDOW = 80;
  localparam int STATUS_BURST = 12;
  localparam int BURST_WAIT = 2000;
  localparam int FRAMING_LEAD = 2;

  // stand-alone partition: status lag and waits, in its own clock cycles
  localparam int PART_LAG = 2;
  localparam int PART_RESET_CYCLES = 4;
  localparam int PART_COMPRESS_CYCLES = 800;
  localparam int PART_WAIT_LIMIT = 4000;

  typedef enum {DESC, HELD, WINDOW, GAP, AFTER, READY, UNEVEN, DRAIN, RESET_CORE, RESET_LINK, RESET_LOCK, SKEW, STRAY}
    record_kind;

  typedef struct {
    record_kind kind;
    int         first;
    int         count;
    int         at;
    int         length;
    int         blip;
    int         delay[LANES];
    bit         phy;
    int         line_number;
  } record_t;

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_HELD} ready_mode_t;

  typedef struct {
    int  left[PARTITIONS];
    int  path;
    int  idle;
    bit  drained;
    int  line_number;
  } probe_t;

  // design under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [27:0] scan_in = '0;
  wire  [27:0] scan_out;
  logic [31:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  wire         desc_ready;
  wire  [31:0] out_data;
  wire  [7:0]  out_tag;
  wire         out_valid;
  logic        out_ready = 1'b0;
  logic [3:0]  phy_rx_p = 4'h0;
  logic [3:0]  phy_rx_n = 4'hf;

  kdbf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .phy_rx_p   (phy_rx_p),
    .phy_rx_n   (phy_rx_n)
  );

  // a partition of its own, for the status of its ports, which the top masks
  logic        part_clk = 1'b0;
  logic        part_rst_n = 1'b1;
  logic        part_bw_valid = 1'b0;
  logic        part_bw_pair = 1'b0;
  logic [8:0]  part_bw_gate = '0;
  logic [63:0] part_bw_data = '0;
  logic        part_cfg_start = 1'b0;
  logic        part_cq_ready = 1'b0;
  wire  [3:0]  part_scan_out;
  wire         part_cq_valid;
  wire  [31:0] part_cq_data;
  wire  [1:0]  part_cq_beam;
  wire         part_cq_last;
  wire  [1:0]  part_cq_seq;
  wire         part_st_free;
  wire         part_st_idle;

`ifdef PART_LANES
  kdbf_part #(
    .LANES (`PART_LANES)
  ) part (
`else
  kdbf_part part (
`endif
    .clk         (part_clk),
    .rst_n       (part_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'h0),
    .scan_out    (part_scan_out),
    .bw_valid    (part_bw_valid),
    .bw_pair     (part_bw_pair),
    .bw_gate     (part_bw_gate),
    .bw_data     (part_bw_data),
    .cfg_start   (part_cfg_start),
    .cfg_abort   (1'b0),
    .cfg_coef_we (1'b0),
    .cq_valid    (part_cq_valid),
    .cq_ready    (part_cq_ready),
    .cq_data     (part_cq_data),
    .cq_beam     (part_cq_beam),
    .cq_last     (part_cq_last),
    .cq_seq      (part_cq_seq),
    .st_free     (part_st_free),
    .st_idle     (part_st_idle)
  );

  string       test = "";
  real         period_ns = 8.0;
  int          errors = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  bit          overrun_allowed = 1'b0;

  // case file contents
  record_t     records[$];
  bit          prefetched[$];
  bit [31:0]   packet_words[$];
  bit [15:0]   snapshot_values[$];
  int          snapshot_total = 0;

  int          line_seq[$];
  int          line_beam[$];
  int          line_gates[$];
  int          line_first[$];
  int          line_pulse[$];
  bit [31:0]   line_words[$];
  longint      line_end[$];
  bit          line_excused[$];
  int          beam_lines[BEAMS][$];
  int          beam_position[BEAMS] = '{default: 0};

  int          pulse_seq[$];
  int          pulse_gates[$];
  int          pulse_record[$];
  bit          pulse_stamped[$];
  int          pulse_latency[$];
  bit          pulse_excused[$];

  int          status_code[$];
  int          status_seq[$];
  string       status_place[$];
  bit          status_seen[$];
  int          status_running[$];
  int          status_count[$];
  longint      status_cycle[$];
  bit [31:0]   status_data[$];

  // played windows
  int          window_first[$];
  int          window_count[$];
  int          window_played[int];
  bit          window_skewed[$];
  longint      window_start = 0;

  // corner-turn writes by snapshot and partition
  int          written_pairs[longint];
  int          written_gate[longint];
  int          written_latency[longint];
  int          written_most = -1;
  int          part_writes[$];

  // a coefficient packet that the decoder holds
  bit          pulse_armed = 1'b0;
  longint      coefs_header_word = -1;
  longint      coefs_last_taken = -1;
  longint      last_sample = 0;

  // timing and progress
  longint      reset_end_cycle = 0;
  bit          in_reset = 1'b1;
  bit          reset_applied = 1'b0;
  longint      last_activity = 0;
  longint      last_output = 0;
  longint      cycle_limit = 0;
  bit          finishing = 1'b0;

  // descriptor driver state
  bit [31:0]   desc_queue[$];
  longint      desc_pushed = 0;
  longint      desc_accepted = 0;
  longint      desc_target = 0;
  bit [31:0]   idle_pattern = 32'h1d87_2b41;
  longint      watched_word = -1;
  longint      watched_taken = -1;

  // output checks
  bit          out_pending = 1'b0;
  bit [31:0]   out_pending_data = '0;
  bit [7:0]    out_pending_tag = '0;
  longint      samples_checked = 0;
  longint      statuses_checked = 0;
  bit [15:0]   ready_pattern = 16'hace1;
  bit          single_word = 1'b0;
  probe_t      probes[$];
  int          probes_answered = 0;

  // settings as link reset, lane enable, polarity and equalizer
  bit [24:0]   settings_default = {1'b0, 4'hf, 4'h0, 16'h0000};
  bit [24:0]   settings_expected = {1'b0, 4'hf, 4'h0, 16'h0000};
  bit          settings_settling = 1'b1;
  bit          settings_reported = 1'b0;
  longint      link_up_since = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR at cycle %0d: %s", core_cycle, text);
  endfunction

  // case file reading
  function automatic void split(input string text, output string tokens[$]);
    int start = -1;
    tokens.delete();
    for (int position = 0; position <= text.len(); position++) begin
      byte character = position < text.len() ? text.getc(position) : 8'h20;
      bit  blank = character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
      if (blank && start >= 0) begin
        tokens.push_back(text.substr(start, position - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = position;
      end
    end
  endfunction

  function automatic void add_status(int code, int seq, string place, int running = -1, int count = -1);
    status_code.push_back(code);
    status_seq.push_back(seq);
    status_place.push_back(place);
    status_seen.push_back(1'b0);
    status_running.push_back(running);
    status_count.push_back(count);
    status_cycle.push_back(-1);
    status_data.push_back('0);
  endfunction

  function automatic void case_error(int line_number, string text);
    $fatal(1, "BENCH FAIL: tests/cases/%s.case line %0d: %s", test, line_number, text);
  endfunction

  function automatic void read_case();
    string     name = {"tests/cases/", test, ".case"};
    string     text;
    string     tokens[$];
    int        handle;
    int        line_number = 0;
    int        window_left = 0;
    int        pending_line = -1;
    int        pending_seq = 0;
    int        pending_beam = 0;
    int        pending_gates = 0;
    int        last_window = -1;
    record_t   record;

    handle = $fopen(name, "r");
    if (handle == 0)
      $fatal(1, "BENCH FAIL: cannot read %s", name);

    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      line_number++;
      split(text, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == 8'h23)
        continue;

      if (window_left > 0 && tokens[0] != "snap")
        case_error(line_number, "fewer snap lines than the window states");
      if (pending_line >= 0 && tokens[0] != "line")
        case_error(line_number, "expect without its line");

      record = '{kind: GAP, first: 0, count: 0, at: 0, length: 0, blip: 0, delay: '{0, 0, 0, 0}, phy: 1'b0,
                 line_number: line_number};
      case (tokens[0])
        "desc", "held": begin
          record.kind = tokens[0] == "desc" ? DESC : HELD;
          record.first = packet_words.size();
          record.count = tokens.size() - 1;
          for (int index = 1; index < tokens.size(); index++)
            packet_words.push_back(tokens[index].atohex());
          record.phy = record.count >= 2 && packet_words[record.first] == header(TYPE_PHY);
          records.push_back(record);
        end
        "window": begin
          record.kind = WINDOW;
          record.first = snapshot_total;
          record.count = tokens[1].atoi();
          window_left = record.count;
          last_window = records.size();
          records.push_back(record);
        end
        "snap": begin
          if (window_left == 0 || tokens.size() != SNAPSHOT_VALUES + 1)
            case_error(line_number, "snap outside a window or without 32 values");
          for (int index = 0; index < SNAPSHOT_VALUES; index++)
            snapshot_values.push_back(tokens[index + 1].atohex());
          snapshot_total++;
          window_left--;
        end
        "ready": begin
          record.kind = READY;
          case (tokens[1])
            "always": record.count = READY_ALWAYS;
            "random": record.count = READY_RANDOM;
            "held": record.count = READY_HELD;
            default: case_error(line_number, "unknown ready mode");
          endcase
          records.push_back(record);
        end
        "uneven", "drain": begin
          record.kind = tokens[0] == "uneven" ? UNEVEN : DRAIN;
          records.push_back(record);
        end
        "gap", "after": begin
          record.kind = tokens[0] == "gap" ? GAP : AFTER;
          record.count = tokens[1].atoi();
          records.push_back(record);
        end
        "expect": begin
          if (tokens.size() != 4)
            case_error(line_number, "expect needs SEQ BEAM N");
          pending_line = line_number;
          pending_seq = tokens[1].atohex();
          pending_beam = tokens[2].atoi();
          pending_gates = tokens[3].atoi();
        end
        "line": begin
          if (pending_line < 0 || tokens.size() != pending_gates + 1 || pending_beam >= BEAMS)
            case_error(line_number, "line without expect, or with another length than N");
          add_line(pending_seq, pending_beam, pending_gates, last_window, tokens);
          pending_line = -1;
        end
        "status": begin
          add_status(tokens[1].atoi(), tokens[2] == "--" ? -1 : tokens[2].atohex(), $sformatf("case line %0d", line_number));
        end
        "reset": begin
          record.at = tokens[2].atoi();
          if (tokens[1] == "core")
            record.kind = RESET_CORE;
          else if (tokens[1] == "link")
            record.kind = RESET_LINK;
          else if (tokens[1] == "lock" && tokens.size() inside {4, 5}) begin
            record.kind = RESET_LOCK;
            record.length = tokens[3].atoi();
            if (tokens.size() == 5)
              record.blip = tokens[4].atoi();
          end else
            case_error(line_number, "unknown reset");
          records.push_back(record);
        end
        "stray": begin
          if (tokens.size() != 4)
            case_error(line_number, "stray needs AT LANE DELAY");
          record.kind = STRAY;
          record.at = tokens[1].atoi();
          record.count = tokens[2].atoi();
          record.length = tokens[3].atoi();
          if (record.count < 0 || record.count >= LANES || record.length < 0 ||
              record.length >= CYCLES_PER_SNAPSHOT - WORDS_PER_SNAPSHOT)
            case_error(line_number, "stray lane or delay out of range");
          records.push_back(record);
        end
        "skew": begin
          record.kind = SKEW;
          for (int lane = 0; lane < LANES; lane++) begin
            record.delay[lane] = tokens[lane + 1].atoi();
            if (record.delay[lane] < 0 || record.delay[lane] > MAX_SKEW)
              case_error(line_number, "skew out of range");
          end
          records.push_back(record);
        end
        default: case_error(line_number, {"unknown record ", tokens[0]});
      endcase
    end
    $fclose(handle);
    if (window_left > 0 || pending_line >= 0)
      case_error(line_number, "file ends inside a record");

    foreach (records[index])
      prefetched.push_back(1'b0);
  endfunction

  // a new pulse starts where the sequence number changes or a beam comes round again, and belongs to the window before it
  function automatic void add_line(int seq, int beam, int gates, int window, string tokens[$]);
    int line = line_seq.size();
    int pulse = pulse_seq.size() - 1;
    bit fresh = pulse < 0 || pulse_seq[pulse] != seq;

    for (int other = 0; other < line && !fresh; other++) begin
      if (line_pulse[other] == pulse && line_beam[other] == beam)
        fresh = 1'b1;
    end
    if (fresh) begin
      pulse_seq.push_back(seq);
      pulse_gates.push_back(gates);
      pulse_record.push_back(window);
      pulse_stamped.push_back(1'b0);
      pulse_latency.push_back(-1);
      pulse_excused.push_back(1'b0);
      pulse = pulse_seq.size() - 1;
    end

    line_seq.push_back(seq);
    line_beam.push_back(beam);
    line_gates.push_back(gates);
    line_first.push_back(line_words.size());
    line_pulse.push_back(pulse);
    line_end.push_back(-1);
    line_excused.push_back(1'b0);
    for (int index = 1; index <= gates; index++)
      line_words.push_back(tokens[index].atohex());
    beam_lines[beam].push_back(line);
  endfunction

  // clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else if (in_reset) begin
      in_reset <= 1'b0;
      reset_end_cycle <= core_cycle + 1;
    end
  end

  function automatic longint stamp_of(longint cycle);
    return cycle - reset_end_cycle;
  endfunction

  // descriptor port
  function automatic void push_packet(int first, int count);
    for (int index = 0; index < count; index++)
      desc_queue.push_back(packet_words[first + index]);
    desc_pushed += count;
  endfunction

  function automatic bit [31:0] header(int kind, bit [18:0] arguments = '0);
    bit [31:0] word = {8'ha5, 4'(kind), arguments, 1'b0};
    word[0] = ^word;
    return word;
  endfunction

  function automatic bit [24:0] settings_of(bit [31:0] payload);
    return {payload[31], payload[27:24], payload[23:20], payload[15:0]};
  endfunction

  function automatic bit [24:0] settings_seen();
    return {link_reset, lane_enable, polarity, equalizer};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (desc_ready !== 1'b0)
        fail("desc_ready is not low while rst_n is asserted");
    end else if (reset_applied) begin
      if (desc_valid && desc_ready === 1'b1) begin
        void'(desc_queue.pop_front());
        if (desc_accepted == coefs_header_word + COEFS_WORDS - 1)
          coefs_last_taken = core_cycle;
        if (desc_accepted == watched_word)
          watched_taken = core_cycle;
        desc_accepted++;
        last_activity = core_cycle;
      end
    end

    // words without valid carry a changing pattern, which the decoder must ignore
    idle_pattern = {idle_pattern[30:0], idle_pattern[31] ^ idle_pattern[21] ^ idle_pattern[1] ^ idle_pattern[0]};
    if (desc_queue.size() > 0) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue[0];
    end else begin
      desc_valid <= 1'b0;
      desc_data <= idle_pattern;
    end
  end

  // output port
  function automatic bit next_ready();
    ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[14] ^ ready_pattern[12] ^ ready_pattern[3]};
    case (ready_mode)
      READY_RANDOM: return ready_pattern[1:0] != 2'b00;
      READY_HELD: begin
        if (single_word) begin
          single_word = 1'b0;
          return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (out_valid !== 1'b0)
        fail("out_valid is not low while rst_n is asserted");
      out_pending = 1'b0;
    end else if (reset_applied) begin
      if ($isunknown({desc_ready, out_valid, scan_out}))
        fail($sformatf("unknown control output: desc_ready %b out_valid %b", desc_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown({out_data, out_tag}))
        fail($sformatf("unknown output word: data %h tag %h", out_data, out_tag));
      if (out_pending && (out_valid !== 1'b1 || out_data !== out_pending_data || out_tag !== out_pending_tag))
        fail($sformatf("output word %h tag %h withdrawn before it was taken", out_pending_data, out_pending_tag));
      if (out_valid === 1'b1 && out_ready) begin
        take(out_data, out_tag);
        last_activity = core_cycle;
        last_output = core_cycle;
      end
      out_pending = out_valid === 1'b1 && !out_ready;
      out_pending_data = out_data;
      out_pending_tag = out_tag;
    end
    out_ready <= next_ready();
  end

  function automatic void take(bit [31:0] data, bit [7:0] tag);
    foreach (probes[index]) begin
      if (probes[index].path < PATH_WORDS) begin
        probes[index].path++;
        if (tag[7:6] != 2'(KIND_STATUS))
          probes[index].left[int'(tag[5:2]) / PARTITION_BEAMS]--;
      end
    end
    case (int'(tag[7:6]))
      KIND_SAMPLE, KIND_LAST: take_sample(data, tag);
      KIND_STATUS: take_status(data, tag);
      default: fail($sformatf("output tag %h has the unused kind 3", tag));
    endcase
  endfunction

  function automatic void take_sample(bit [31:0] data, bit [7:0] tag);
    int        beam = int'(tag[5:2]);
    int        line;
    int        position;
    bit        last;
    bit [31:0] expected;

    samples_checked++;
    last_sample = core_cycle;
    if (beam_lines[beam].size() == 0) begin
      fail($sformatf("sample %h tag %h for beam %0d, which has no line due", data, tag, beam));
      return;
    end
    line = beam_lines[beam][0];
    position = beam_position[beam];
    last = position == line_gates[line] - 1;
    expected = line_words[line_first[line] + position];
    if (data !== expected || tag[6] !== last || tag[1:0] !== 2'(line_seq[line]))
      fail($sformatf("beam %0d seq %02h gate %0d of %0d: got %h tag %h, expected %h tag %h",
                     beam, line_seq[line], position, line_gates[line], data, tag, expected,
                     {last ? 2'd1 : 2'd0, 4'(beam), 2'(line_seq[line])}));
    if (last) begin
      void'(beam_lines[beam].pop_front());
      beam_position[beam] = 0;
      line_end[line] = core_cycle;
    end else begin
      beam_position[beam] = position + 1;
    end
  endfunction

  function automatic void take_status(bit [31:0] data, bit [7:0] tag);
    int code = int'(tag[5:2]);
    int index = -1;
    int seq;

    statuses_checked++;
    if (code == REPORT && probes_answered < probes.size()) begin
      check_report(data);
      probes[probes_answered].idle = int'(data[27]);
      probes_answered++;
      return;
    end
    foreach (status_code[entry]) begin
      if (index < 0 && !status_seen[entry] && status_code[entry] == code)
        index = entry;
    end

    // the case lists a FRAMING once for a window, and the design sends one for every failed snapshot
    if (index < 0 && code == FRAMING) begin
      foreach (status_code[entry]) begin
        if (status_seen[entry] && status_code[entry] == FRAMING)
          return;
      end
    end

    if (index < 0) begin
      if (code == OVERRUN && overrun_allowed)
        excuse_pulse(int'(data[31:24]));
      else
        fail($sformatf("status code %0d data %h tag %h was not expected", code, data, tag));
      return;
    end
    status_seen[index] = 1'b1;
    status_cycle[index] = core_cycle;
    status_data[index] = data;

    seq = status_seq[index];
    if (seq < 0 && tag[1:0] !== 2'b00)
      fail($sformatf("status code %0d (%s) has sequence bits %b in its tag, expected none",
                     code, status_place[index], tag[1:0]));
    if (seq >= 0 && tag[1:0] !== 2'(seq))
      fail($sformatf("status code %0d (%s) has sequence bits %b in its tag, expected %02h",
                     code, status_place[index], tag[1:0], seq));
    if (seq >= 0 && code inside {LINE_DONE, OVERRUN, CUT, EXCESS, REPLACED, DISARMED, BAD_PARAM} && data[31:24] !== 8'(seq))
      fail($sformatf("status code %0d (%s) carries sequence number %02h, expected %02h",
                     code, status_place[index], data[31:24], seq));
    if (code == REPORT)
      check_report(data);
    if (code == REPORT && status_running[index] >= 0 && data[28] !== 1'(status_running[index]))
      fail($sformatf("REPORT %h (%s) shows window running %b, expected %0d", data, status_place[index], data[28],
                     status_running[index]));
    if (code == EXCESS && status_count[index] >= 0 && data[15:0] !== 16'(status_count[index]))
      fail($sformatf("EXCESS (%s) counts %0d snapshots, expected %0d", status_place[index], data[15:0],
                     status_count[index]));
    if (code == UNARMED && data !== 32'h0)
      fail($sformatf("UNARMED status carries %h, expected zero", data));
    if (code == EXCESS && data[15:0] == 16'h0)
      fail("EXCESS status counts no snapshot");
    if (code == LINE_DONE)
      note_line_done(int'(data[31:24]), data[15:0]);
  endfunction

  // the report's lock and link bits are judged only on a link that has been up for a while
  function automatic void check_report(bit [31:0] data);
    if (core_cycle - link_up_since > REPORT_SETTLE_CYCLES && data[31:30] !== 2'b10)
      fail($sformatf("REPORT %h shows lock %b and word-clock reset %b on a link up for %0d cycles",
                     data, data[31], data[30], core_cycle - link_up_since));
    if (!overrun_allowed && data[15:0] !== 16'h0)
      fail($sformatf("REPORT %h counts %0d lost status words", data, data[15:0]));
  endfunction

  // an overrun that the case does not foresee drops the pulse in all partitions, so none of its beams may leave
  function automatic void excuse_pulse(int seq);
    int pulse = -1;
    foreach (pulse_seq[index]) begin
      if (pulse < 0 && !pulse_excused[index] && !pulse_stamped[index] && pulse_seq[index] == seq && !pulse_started(index))
        pulse = index;
    end
    if (pulse < 0) begin
      fail($sformatf("OVERRUN for seq %02h, which has no pulse still due or has begun to leave", seq));
      return;
    end
    pulse_excused[pulse] = 1'b1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int position = 0; position < beam_lines[beam].size(); position++) begin
        if (line_pulse[beam_lines[beam][position]] == pulse) begin
          line_excused[beam_lines[beam][position]] = 1'b1;
          beam_lines[beam].delete(position);
          break;
        end
      end
    end
    foreach (status_code[index]) begin
      if (!status_seen[index] && status_code[index] == LINE_DONE && status_seq[index] == seq) begin
        status_seen[index] = 1'b1;
        break;
      end
    end
  endfunction

  function automatic bit pulse_started(int pulse);
    foreach (line_pulse[line]) begin
      if (line_pulse[line] == pulse && (line_end[line] >= 0 ||
          (beam_lines[line_beam[line]].size() > 0 && beam_lines[line_beam[line]][0] == line && beam_position[line_beam[line]] > 0)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // latency from the launch of gate N-1's last word to the time stamp of LINE_DONE
  function automatic void note_line_done(int seq, bit [15:0] stamp);
    longint now = stamp_of(core_cycle);
    longint written = now - ((now - longint'(stamp)) & 64'hffff);
    int     pulse = -1;
    int     snapshot;

    foreach (pulse_seq[index]) begin
      if (pulse < 0 && !pulse_stamped[index] && !pulse_excused[index] && pulse_seq[index] == seq)
        pulse = index;
    end
    if (pulse < 0 || !window_played.exists(pulse_record[pulse]))
      return;
    pulse_stamped[pulse] = 1'b1;
    snapshot = window_first[window_played[pulse_record[pulse]]] + pulse_gates[pulse] - 1;
    if (snapshot_launch.exists(snapshot))
      pulse_latency[pulse] = int'(written - stamp_of(snapshot_launch[snapshot]));
  endfunction

  function automatic bit pulse_complete(int pulse);
    foreach (line_pulse[line]) begin
      if (line_pulse[line] == pulse && line_end[line] < 0 && !line_excused[line])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // two buffer halves: before a window starts, every line but the one received last must have left
  task automatic wait_free_half(int index);
    int latest = -1;
    foreach (pulse_record[pulse]) begin
      if (pulse_record[pulse] < index && pulse_record[pulse] > latest)
        latest = pulse_record[pulse];
    end
    foreach (pulse_record[pulse]) begin
      if (pulse_record[pulse] < latest) begin
        while (!pulse_complete(pulse))
          @(posedge clk);
      end
    end
  endtask

  // corner-turn writes
  // A write belongs to the latest snapshot of its gate that the PHY has sent, and its latency counts the rising edges
  // of clk from the launch of that snapshot's last word up to the edge that writes.
  // A netlist starts from an arbitrary state, and its buffers may be written before the reset has reached them, so
  // writes are taken only outside reset.
  always @(posedge clk) begin
    if (in_reset)
      buffer_writes.delete();
    while (buffer_writes.size() > 0)
      note_write(buffer_writes.pop_front());
  end

  function automatic void note_write(buffer_write_t write);
    int     window = -1;
    int     snapshot = -1;
    longint key;

    // a netlist from a random start may write its SRAMs at the first edges, before its reset has acted
    if (write.partition < 0 && part_resetting)
      return;

    // the stand-alone partition writes the gates that the bench gives it, in order
    if (write.partition < 0 && part_writes.size() > 0) begin
      int gate = part_writes.pop_front();
      if (write.gate != gate)
        fail($sformatf("the stand-alone partition wrote gate %0d, expected %0d", write.gate, gate));
      return;
    end

    foreach (window_first[index]) begin
      int candidate = window_first[index] + write.gate;
      if (write.gate < window_count[index] && snapshot_launch.exists(candidate) && snapshot_launch[candidate] < write.cycle &&
          (snapshot < 0 || snapshot_launch[candidate] > snapshot_launch[snapshot])) begin
        window = index;
        snapshot = candidate;
      end
    end
    if (write.partition < 0) begin
      fail($sformatf("a buffer SRAM outside u_part0 to u_part3 was written at gate %0d", write.gate));
      return;
    end
    if (snapshot < 0) begin
      fail($sformatf("partition %0d wrote gate %0d in cycle %0d before its snapshot was sent", write.partition,
                     write.gate, write.cycle));
      return;
    end
    if (window_skewed[window])
      return;

    key = longint'(snapshot) * PARTITIONS + write.partition;
    written_pairs[key] = written_pairs.exists(key) ? written_pairs[key] + 1 : 1;
    written_gate[key] = write.gate;
    written_latency[key] = int'(write.cycle - snapshot_launch[snapshot]);
  endfunction

  // both pairs of every snapshot, the later one within the stated latency, and in the workload every snapshot
  function automatic void judge_writes();
    int least[2] = '{-1, -1};
    int most[2] = '{-1, -1};
    int count[2] = '{0, 0};

    if (buffer_probes != (PARTITIONS + 1) * 4)
      fail($sformatf("%0d write probes are bound to the buffer SRAMs, expected %0d with the stand-alone partition",
                     buffer_probes, (PARTITIONS + 1) * 4));
    while (buffer_writes.size() > 0)
      note_write(buffer_writes.pop_front());
    if (part_writes.size() > 0)
      fail($sformatf("the stand-alone partition did not write %0d of its gates", part_writes.size()));

    foreach (written_pairs[key]) begin
      int snapshot = int'(key / PARTITIONS);
      int partition = int'(key % PARTITIONS);
      int latency = written_latency[key];
      int first = int'(written_gate[key] == 0);
      int extra = first ? LATENCY_WINDOW_START : 0;
      if (written_pairs[key] != 2)
        fail($sformatf("snapshot %0d was written %0d times into partition %0d, expected 2", snapshot, written_pairs[key],
                       partition));
      else if (latency < LATENCY_LEAST + extra || latency > LATENCY_MOST + extra)
        fail($sformatf("gate %0d (snapshot %0d) was written into partition %0d %0d cycles after its last word, expected %0d to %0d",
                       written_gate[key], snapshot, partition, latency, LATENCY_LEAST + extra, LATENCY_MOST + extra));
      if (least[first] < 0 || latency < least[first])
        least[first] = latency;
      if (latency > most[first])
        most[first] = latency;
      if (latency > written_most)
        written_most = latency;
      count[first]++;
    end

    if (test == "workload") begin
      for (int snapshot = 0; snapshot < snapshot_total; snapshot++) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          if (!written_pairs.exists(longint'(snapshot) * PARTITIONS + partition))
            fail($sformatf("snapshot %0d was never written into partition %0d", snapshot, partition));
        end
      end
    end
    $display("buffer writes: gate 0 in %0d partition buffers after %0d to %0d cycles, later gates in %0d after %0d to %0d",
             count[1], least[1], most[1], count[0], least[0], most[0]);
  endfunction

  // coefficient packets
  function automatic bit is_coefs(record_t record);
    return record.count == COEFS_WORDS && packet_words[record.first][31:20] == {8'ha5, 4'(TYPE_COEFS)};
  endfunction

  function automatic bit arms(record_t record);
    bit [31:0] payload;
    if (record.count != 2 || packet_words[record.first][31:20] != {8'ha5, 4'(TYPE_PULSE)})
      return 1'b0;
    payload = packet_words[record.first + 1];
    return payload[25:16] != 10'd0 && payload[25:16] <= 10'd512 && payload[9:0] <= 10'd512;
  endfunction

  // lines of the windows before record INDEX that have not left yet
  function automatic int lines_due_before(int index, int beam);
    int due = 0;
    foreach (beam_lines[beam][position])
      due += int'(pulse_record[line_pulse[beam_lines[beam][position]]] < index);
    return due;
  endfunction

  function automatic bit any_line_due_before(int index);
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (lines_due_before(index, beam) > 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit last_gates_due_before(int index);
    for (int beam = 0; beam < BEAMS; beam++) begin
      int due = lines_due_before(index, beam);
      if (due > 1 || (due == 1 && beam_position[beam] < line_gates[beam_lines[beam][0]] - 3))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A COEFS behind lines goes on a fixed time after their last sample has left, counted to its last word. The
  // output is held ready over the last gates, because words that wait in the output path would shift that time.
  task automatic hold_coefs(int index);
    ready_mode_t mode = ready_mode;
    longint      delay;

    while (!last_gates_due_before(index))
      @(posedge clk);
    ready_mode = READY_ALWAYS;
    wait_accepted(desc_target);
    ready_mode = mode;

    delay = coefs_last_taken - last_sample;
    if (any_line_due_before(index))
      fail($sformatf("the COEFS of case line %0d went on while lines before it were still due", records[index].line_number));
    else if (delay != COEFS_AFTER_SAMPLE)
      fail($sformatf("the COEFS of case line %0d took its last word %0d cycles after the last sample, expected %0d",
                     records[index].line_number, delay, COEFS_AFTER_SAMPLE));
    $display("COEFS of case line %0d: last word %0d cycles after the last sample", records[index].line_number, delay);
  endtask

  // phy settings
  // Only a well-formed PHY packet of the case, or the bench's own link reset, may change the settings, so a payload
  // that a decoder reads as a header shows up here.
  always @(posedge clk) begin
    if (!settings_settling && settings_seen() !== settings_expected && !settings_reported) begin
      fail($sformatf("PHY settings changed to %h, expected %h", settings_seen(), settings_expected));
      settings_reported = 1'b1;
    end
    if (!lock || link_reset || !rst_n)
      link_up_since = core_cycle;
  end

  task automatic send_settings(bit [31:0] payload, bit own);
    int waited = 0;
    settings_settling = 1'b1;
    settings_expected = settings_of(payload);
    if (own) begin
      desc_queue.push_back(header(TYPE_PHY));
      desc_queue.push_back(payload);
      desc_pushed += 2;
    end
    wait_accepted(desc_pushed);
    while (settings_seen() !== settings_expected && waited < SETTING_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (settings_seen() !== settings_expected)
      fail($sformatf("PHY settings are %h %0d cycles after the PHY packet, expected %h", settings_seen(), waited, settings_expected));
    settings_settling = 1'b0;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (!finishing && (core_cycle - last_activity > STALL_CYCLES || core_cycle > cycle_limit && cycle_limit > 0)) begin
      fail($sformatf("no progress for %0d cycles", core_cycle - last_activity));
      report_missing();
      finish_run();
    end
    if (errors >= ERROR_LIMIT && !finishing) begin
      report_missing();
      finish_run();
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (launched[lane] < pushed[lane])
        last_activity = core_cycle;
    end
  end

  // timeline
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_launched(longint position);
    while (least_launched() < position)
      @(posedge clk);
  endtask

  task automatic wait_accepted(longint count);
    while (desc_accepted < count)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (!drained() || core_cycle - last_output < QUIET_CYCLES || desc_accepted < desc_pushed)
      @(posedge clk);
  endtask

  task automatic between_edges();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  // the next descriptor is presented through the release of rst_n, to be taken in the first cycle after it
  function automatic void prefetch(int index);
    if (index < records.size() && records[index].kind == DESC && !prefetched[index]) begin
      push_packet(records[index].first, records[index].count);
      prefetched[index] = 1'b1;
    end
  endfunction

  task automatic release_reset();
    wait_cycles(2);
    if (settings_seen() !== settings_default)
      fail($sformatf("PHY settings in reset are %h, expected %h", settings_seen(), settings_default));
    settings_expected = settings_default;
    settings_settling = 1'b0;
    between_edges();
    rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    #1;
    rst_n = 1'b0;
    part_rst_n = 1'b0;
    reset_applied = 1'b1;
    prefetch(0);
    wait_cycles(12);
    release_reset();
    part_rst_n = 1'b1;
  endtask

  // a valid word without the strobe in the idle words behind a snapshot, where word 0 is expected
  function automatic void push_stray(record_t stray);
    int        lane = stray.count;
    int        position = lane_queue[lane].size() - (CYCLES_PER_SNAPSHOT - WORDS_PER_SNAPSHOT) + stray.length;
    lane_word_t word = '{valid: 1'b1, frame: 1'b0, data: 16'h5a5a, snapshot: -1};
    lane_queue[lane][position] = word;
  endfunction

  task automatic play_window(int index, int gap, int reset_index, int stray_index, bit skew_change, int delay[LANES]);
    record_t window = records[index];
    longint  start;

    if (skew_change) begin
      while (!drained())
        @(posedge clk);
      wait_cycles(8);
      for (int lane = 0; lane < LANES; lane++)
        skew[lane] = delay[lane];
    end
    if (reset_index >= 0 && records[reset_index].kind == RESET_CORE)
      wait_quiet();
    if (!overrun_allowed)
      wait_free_half(index);
    wait_accepted(desc_target);

    push_idle(gap * CYCLES_PER_SNAPSHOT);
    start = pushed[0];
    window_start = start;
    for (int snapshot = 0; snapshot < window.count; snapshot++) begin
      bit [15:0] values[SNAPSHOT_VALUES];
      for (int value = 0; value < SNAPSHOT_VALUES; value++)
        values[value] = snapshot_values[SNAPSHOT_VALUES * (window.first + snapshot) + value];
      push_snapshot(window.first + snapshot, values);
      if (stray_index >= 0 && records[stray_index].at == snapshot)
        push_stray(records[stray_index]);
    end
    window_played[index] = window_first.size();
    window_first.push_back(window.first);
    window_count.push_back(window.count);
    window_skewed.push_back(skew[0] != 0 || skew[1] != 0 || skew[2] != 0 || skew[3] != 0);

    if (reset_index >= 0) begin
      record_t action = records[reset_index];
      longint  boundary = start + CYCLES_PER_SNAPSHOT * action.at - (action.at > 0 ? CYCLES_PER_SNAPSHOT - WORDS_PER_SNAPSHOT : 0);
      case (action.kind)
        RESET_CORE: begin
          wait_launched(start + CYCLES_PER_SNAPSHOT * action.at + WORDS_PER_SNAPSHOT / 2);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          settings_settling = 1'b1;
          prefetch(index + 1);
          wait_launched(start + CYCLES_PER_SNAPSHOT * (action.at + 1) + WORDS_PER_SNAPSHOT);
          release_reset();
        end
        RESET_LINK: begin
          longint  sent;
          bit [31:0] payload = {4'h0, settings_expected[23:16], 4'h0, settings_expected[15:0]};
          wait_launched(boundary);
          sent = core_cycle;
          send_settings({1'b1, payload[30:0]}, 1'b1);
          wait_cycles(LINK_RESET_CYCLES - int'(core_cycle - sent));
          send_settings(payload, 1'b1);
        end
        RESET_LOCK: begin
          longint lost;
          wait_launched(boundary);
          lock = 1'b0;
          lost = word_clock_cycle;

          // a blip brings the lock back for a few word-clock cycles after the first snapshot period
          if (action.blip > 0) begin
            while (word_clock_cycle < lost + CYCLES_PER_SNAPSHOT)
              @(posedge clk);
            lock = 1'b1;
            while (word_clock_cycle < lost + CYCLES_PER_SNAPSHOT + action.blip)
              @(posedge clk);
            lock = 1'b0;
          end

          while (word_clock_cycle < lost + CYCLES_PER_SNAPSHOT * action.length)
            @(posedge clk);
          lock = 1'b1;
        end
        default: ;
      endcase
    end

    // later descriptors must not reach the decoder before this window has started
    wait_launched(start + WORDS_PER_SNAPSHOT);
    wait_cycles(64);
  endtask

  // The output is held once all but the last three gates of the line in progress have left, so that every
  // partition stops before its last gate. Single words are then taken until the partition whose word waits at
  // the port has released one word fewer than each other one. The output path holds one word of every
  // partition, so the others can start their last gate and free their half, and that one cannot.
  task automatic stage_uneven();
    int taken[PARTITIONS] = '{default: 0};
    int pulse;
    int last;
    bit behind = 1'b0;

    if (beam_lines[0].size() == 0)
      return;
    pulse = line_pulse[beam_lines[0][0]];
    last = pulse_gates[pulse] - 1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      while (beam_lines[beam].size() > 0 && line_pulse[beam_lines[beam][0]] == pulse && beam_position[beam] < last - 2)
        @(posedge clk);
    end
    ready_mode = READY_HELD;
    wait_cycles(STALL_SETTLE_CYCLES);

    for (int word = 0; word < UNEVEN_WORD_LIMIT && !behind && out_valid === 1'b1; word++) begin
      bit sample = out_tag[7:6] != 2'(KIND_STATUS);
      int partition = int'(out_tag[5:2]) / PARTITION_BEAMS;
      behind = sample && taken[partition] == PARTITION_BEAMS - 2;
      for (int other = 0; other < PARTITIONS; other++)
        behind &= other == partition || taken[other] == PARTITION_BEAMS - 1;
      if (!behind) begin
        single_word = 1'b1;
        wait_cycles(OUTPUT_PATH_CYCLES);
        taken[partition] += int'(sample);
      end
    end
  endtask

  // A sample still due from a line that has begun to leave is in its partition unless it is among the words of the
  // output path, which are the next PATH_WORDS words to leave. Probes are judged once those words have been seen.
  function automatic void add_probe(int line_number, bit drained);
    probe_t probe = '{left: '{default: 0}, path: 0, idle: -1, drained: drained, line_number: line_number};
    for (int beam = 0; beam < BEAMS; beam++) begin
      foreach (beam_lines[beam][position]) begin
        int line = beam_lines[beam][position];
        if (pulse_started(line_pulse[line]))
          probe.left[beam / PARTITION_BEAMS] += line_gates[line] - (position == 0 ? beam_position[beam] : 0);
      end
    end
    probes.push_back(probe);
  endfunction

  task automatic probe_report(int line_number, bit drained);
    desc_queue.push_back(header(TYPE_STATUS));
    desc_pushed++;
    wait_accepted(desc_pushed);
    add_probe(line_number, drained);
    wait_cycles(PROBE_SETTLE_CYCLES);
  endtask

  function automatic bit pulse_due(int pulse);
    for (int beam = 0; beam < BEAMS; beam++) begin
      foreach (beam_lines[beam][position]) begin
        if (line_pulse[beam_lines[beam][position]] == pulse)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void judge_probes();
    int waiting = 0;
    foreach (probes[index]) begin
      probe_t probe = probes[index];
      int     busy = -1;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (busy < 0 && probe.left[partition] > 0)
          busy = partition;
      end
      waiting += int'(busy >= 0);
      if (probe.idle < 0)
        fail($sformatf("REPORT %0d of the drain at case line %0d did not appear", index, probe.line_number));
      else if (busy >= 0 && probe.idle == 1)
        fail($sformatf("REPORT %0d shows all partitions idle while partition %0d still holds %0d samples",
                       index, busy, probe.left[busy]));
      else if (probe.drained && probe.idle == 0)
        fail($sformatf("REPORT %0d shows a partition busy after every line has left", index));
    end
    $display("drain: %0d REPORTs, %0d of them while samples waited in a partition", probes.size(), waiting);
  endfunction

  // The output is held over the last gates of the line in progress and then released one word at a time, with a
  // REPORT requested before every word. The partitions then free their halves while samples still wait.
  task automatic drain_with_reports(int line_number);
    ready_mode_t mode = ready_mode;
    int          pulse;
    int          last;

    foreach (status_code[index]) begin
      if (status_code[index] == REPORT && !status_seen[index])
        fail($sformatf("the drain at case line %0d follows a REPORT that has not left", line_number));
    end
    if (beam_lines[0].size() == 0)
      return;
    pulse = line_pulse[beam_lines[0][0]];
    last = pulse_gates[pulse] - 1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      while (beam_lines[beam].size() > 0 && line_pulse[beam_lines[beam][0]] == pulse && beam_position[beam] < last - 2)
        @(posedge clk);
    end
    ready_mode = READY_HELD;
    wait_cycles(STALL_SETTLE_CYCLES);

    // two REPORTs at most wait at a time, because the merger serves the status queue once in every round
    while (pulse_due(pulse)) begin
      if (probes.size() - probes_answered < 2)
        probe_report(line_number, 1'b0);
      single_word = 1'b1;
      wait_cycles(OUTPUT_PATH_CYCLES + PROBE_SETTLE_CYCLES);
    end
    ready_mode = mode == READY_HELD ? READY_ALWAYS : mode;
    while (probes_answered < probes.size())
      @(posedge clk);

    wait_cycles(STALL_SETTLE_CYCLES);
    probe_report(line_number, all_lines_left());
    while (probes_answered < probes.size())
      @(posedge clk);
    judge_probes();
  endtask

  task automatic play_timeline();
    int gap = DEFAULT_GAP;
    int reset_index = -1;
    int stray_index = -1;
    bit skew_change = 1'b0;
    int delay[LANES] = '{0, 0, 0, 0};

    foreach (records[index]) begin
      record_t record = records[index];
      case (record.kind)
        DESC: begin
          bit held = 1'b0;
          if (!prefetched[index]) begin
            held = is_coefs(record) && !pulse_armed && any_line_due_before(index);
            coefs_header_word = held ? desc_pushed : -1;
            push_packet(record.first, record.count);
          end
          pulse_armed |= arms(record);
          desc_target = desc_pushed;
          if (held)
            hold_coefs(index);
          if (record.phy)
            send_settings(packet_words[record.first + 1], 1'b0);
          wait_accepted(desc_target);
        end
        HELD: begin
          push_packet(record.first, record.count);
          pulse_armed |= arms(record);
        end
        GAP: gap = record.count;
        AFTER: wait_launched(window_start + CYCLES_PER_SNAPSHOT * record.count);
        READY: ready_mode = ready_mode_t'(record.count);
        UNEVEN: stage_uneven();
        DRAIN: drain_with_reports(record.line_number);
        SKEW: begin
          skew_change = 1'b1;
          delay = record.delay;
        end
        RESET_CORE, RESET_LINK, RESET_LOCK: reset_index = index;
        STRAY: stray_index = index;
        WINDOW: begin
          pulse_armed = 1'b0;
          play_window(index, gap, reset_index, stray_index, skew_change, delay);
          gap = DEFAULT_GAP;
          reset_index = -1;
          stray_index = -1;
          skew_change = 1'b0;
        end
        default: ;
      endcase
    end
  endtask

  // windows of zero snapshots after the case, whose samples are all zero
  function automatic void push_pulse(int seq, int gates, bit dwell);
    desc_queue.push_back(header(TYPE_PULSE, {dwell, 5'd12, 8'(seq), 5'b00000}));
    desc_queue.push_back({6'b000000, 10'(gates), 16'h0000});
    desc_pushed += 2;
  endfunction

  // unit weights, so that the dwell copy changes no line
  function automatic void push_weights();
    desc_queue.push_back(header(TYPE_WEIGHTS));
    for (int word = 0; word < WEIGHTS_WORDS - 1; word++)
      desc_queue.push_back(word % 3 == 1 ? 32'h0000_4000 : 32'h0000_0000);
    desc_pushed += WEIGHTS_WORDS;
  endfunction

  function automatic void expect_zero_lines(int seq, int gates, int key);
    pulse_seq.push_back(seq);
    pulse_gates.push_back(gates);
    pulse_record.push_back(key);
    pulse_stamped.push_back(1'b0);
    pulse_latency.push_back(-1);
    pulse_excused.push_back(1'b0);
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_lines[beam].push_back(line_seq.size());
      line_seq.push_back(seq);
      line_beam.push_back(beam);
      line_gates.push_back(gates);
      line_first.push_back(line_words.size());
      line_pulse.push_back(pulse_seq.size() - 1);
      line_end.push_back(-1);
      line_excused.push_back(1'b0);
      for (int gate = 0; gate < gates; gate++)
        line_words.push_back(32'h0000_0000);
    end
  endfunction

  // the key of a window stands where a case has its record index
  task automatic play_zero_window(int count, output int first, output int key);
    bit [15:0] values[SNAPSHOT_VALUES] = '{default: 16'h0000};
    first = snapshot_total;
    key = records.size() + window_first.size();
    push_idle(DEFAULT_GAP * CYCLES_PER_SNAPSHOT);
    window_start = pushed[0];
    for (int snapshot = 0; snapshot < count; snapshot++)
      push_snapshot(first + snapshot, values);
    snapshot_total += count;
    window_played[key] = window_first.size();
    window_first.push_back(first);
    window_count.push_back(count);
    window_skewed.push_back(skew[0] != 0 || skew[1] != 0 || skew[2] != 0 || skew[3] != 0);
  endtask

  // the outcome of a window with no line, or of a line with its excess
  function automatic void expect_window(string place, int seq, int gates, int count, int key, bit dropped);
    if (seq < 0) begin
      add_status(UNARMED, -1, place);
    end else if (dropped) begin
      add_status(OVERRUN, seq, place);
    end else begin
      expect_zero_lines(seq, gates, key);
      add_status(LINE_DONE, seq, place);
      if (count > gates)
        add_status(EXCESS, seq, place, -1, count - gates);
    end
  endfunction

  task automatic wait_snapshot(int snapshot);
    while (!snapshot_launch.exists(snapshot))
      @(posedge clk);
  endtask

  task automatic wait_window_end();
    while (!drained())
      @(posedge clk);
    wait_cycles(WINDOW_END_CYCLES);
  endtask

  task automatic wait_settled();
    while (!(all_seen() && drained() && core_cycle - last_output >= QUIET_CYCLES && desc_accepted == desc_pushed))
      @(posedge clk);
  endtask

  task automatic request_report(int running, string place);
    watched_word = desc_pushed;
    watched_taken = -1;
    desc_queue.push_back(header(TYPE_STATUS));
    desc_pushed++;
    wait_accepted(desc_pushed);
    add_status(REPORT, -1, place, running);
  endtask

  // REPORT bit 28 before, inside and after a window; a SEQ below zero leaves it unarmed
  task automatic window_running_bit(string place, int seq, int gates, int count, int probed, bit dropped);
    int first;
    int key;
    int reported;
    int ended;

    if (seq >= 0) begin
      push_pulse(seq, gates, 1'b0);
      wait_accepted(desc_pushed);
    end
    request_report(0, {place, ", before the window"});

    play_zero_window(count, first, key);
    expect_window(place, seq, gates, count, key, dropped);
    ended = status_code.size() - 1;

    wait_snapshot(first + probed);
    wait_cycles(STATUS_LEAD);
    request_report(1, $sformatf("%s, after snapshot %0d", place, probed));
    reported = status_code.size() - 1;
    $display("%s: STATUS taken %0d cycles after the launch of snapshot %0d", place,
             watched_taken - snapshot_launch[first + probed], probed);

    wait_window_end();
    request_report(0, {place, ", after the window"});

    // the EXCESS word is sent at the window's end
    if (status_code[ended] == EXCESS) begin
      while (!status_seen[ended] || !status_seen[reported])
        @(posedge clk);
      if (status_cycle[ended] < status_cycle[reported])
        fail($sformatf("%s: EXCESS left before the REPORT requested inside its window", place));
    end
  endtask

  // A dwell PULSE and a WEIGHTS behind it are sent inside a long window. The pulse is disarmed and the WEIGHTS
  // goes on once the pulse has been armed with no window running for HOLD_TIMEOUT cycles. DISARMED marks that
  // cycle, since the port takes a few words of a held packet before desc_ready falls.
  task automatic hold_timeout(string place, int seq, int dwell_seq);
    int     first;
    int     key;
    int     disarmed;
    longint delay;

    if (seq >= 0) begin
      push_pulse(seq, 4, 1'b0);
      wait_accepted(desc_pushed);
    end
    play_zero_window(HOLD_WINDOW, first, key);
    expect_window(place, seq, 4, HOLD_WINDOW, key, 1'b0);

    wait_snapshot(first + 10);
    push_pulse(dwell_seq, 3, 1'b1);
    push_weights();
    add_status(DISARMED, dwell_seq, place);
    disarmed = status_code.size() - 1;
    while (!status_seen[disarmed])
      @(posedge clk);

    delay = status_cycle[disarmed] - snapshot_launch[first + HOLD_WINDOW - 1];
    if (delay < HOLD_TIMEOUT + QUIET_END || delay > HOLD_TIMEOUT + QUIET_END + HOLD_SLACK)
      fail($sformatf("%s: DISARMED left %0d cycles after the launch of the last snapshot, expected %0d to %0d",
                     place, delay, HOLD_TIMEOUT + QUIET_END, HOLD_TIMEOUT + QUIET_END + HOLD_SLACK));
    $display("%s: DISARMED left %0d cycles after the launch of the last snapshot", place, delay);
    wait_settled();
  endtask

  // A burst of STATUS requests, one a cycle, whose reports are matched to the requests in order
  task automatic push_report_burst(string place, output int start);
    start = status_code.size();
    for (int request = 0; request < STATUS_BURST; request++) begin
      desc_queue.push_back(header(TYPE_STATUS));
      desc_pushed++;
      add_status(REPORT, -1, $sformatf("%s, request %0d of %0d", place, request + 1, STATUS_BURST));
    end
  endtask

  // every request of the burst is answered, so a lost report leaves the last request unanswered
  task automatic wait_report_burst(string place, int start);
    int     last = start + STATUS_BURST - 1;
    int     answered = 0;
    longint waited = 0;

    while (waited < BURST_WAIT && !status_seen[last]) begin
      @(posedge clk);
      waited++;
    end
    if (!status_seen[last]) begin
      for (int index = start; index <= last; index++)
        answered += status_seen[index];
      fail($sformatf("%s: %0d of %0d REPORTs left in %0d cycles", place, answered, STATUS_BURST, BURST_WAIT));
      report_missing();
      finish_run();
    end
  endtask

  // The decoder waits in the cycle of a window decision, and the UNARMED word is pending in the status queue two
  // cycles after it, while the burst's next request is at the decoder. REPORT bit 28 rises with the decision, so
  // the burst's reports show that it fell inside the burst, with two requests or more after it.
  task automatic decision_burst(string place);
    int first;
    int key;
    int start;
    int rising = -1;

    play_zero_window(16, first, key);
    expect_window(place, -1, 0, 16, key, 1'b0);
    wait_snapshot(first);
    push_report_burst(place, start);
    wait_report_burst(place, start);

    for (int index = start; index < start + STATUS_BURST; index++) begin
      if (status_data[index][28] && rising < 0) begin
        rising = index - start;
      end else if (!status_data[index][28] && rising >= 0) begin
        fail($sformatf("REPORT %h (%s) shows no window running after an earlier report of the burst did",
                       status_data[index], status_place[index]));
      end
    end
    if (rising >= 1 && rising <= STATUS_BURST - 2)
      $display("%s: the decision fell after request %0d of %0d", place, rising, STATUS_BURST);
    else
      fail($sformatf("%s: the decision fell outside the burst (first report with the window running: %0d of %0d)",
                     place, rising + 1, STATUS_BURST));
    wait_settled();
  endtask

  // A word without the strobe where word 0 is due breaks a lane's framing behind the last snapshot of an unarmed
  // window. The FRAMING word is pending for a cycle, while the burst's next request is at the decoder, and the
  // status queue sends its words in the order that it takes them: the FRAMING word must leave between two reports.
  task automatic framing_burst(string place);
    int         first;
    int         key;
    int         start;
    int         framing;
    int         earlier = 0;
    lane_word_t stray = '{valid: 1'b1, frame: 1'b0, data: 16'h5a5a, snapshot: -1};

    play_zero_window(8, first, key);
    expect_window(place, -1, 0, 8, key, 1'b0);
    lane_queue[0][lane_queue[0].size() - (CYCLES_PER_SNAPSHOT - WORDS_PER_SNAPSHOT)] = stray;
    add_status(FRAMING, -1, place);
    framing = status_code.size() - 1;
    wait_snapshot(first + 7);
    wait_cycles(FRAMING_LEAD);
    push_report_burst(place, start);
    wait_report_burst(place, start);

    while (!status_seen[framing])
      @(posedge clk);
    for (int index = start; index < start + STATUS_BURST; index++)
      earlier += status_cycle[index] < status_cycle[framing];
    if (earlier >= 1 && earlier <= STATUS_BURST - 2)
      $display("%s: FRAMING left after report %0d of %0d", place, earlier, STATUS_BURST);
    else
      fail($sformatf("%s: FRAMING left after report %0d of %0d, outside the burst", place, earlier, STATUS_BURST));
    wait_settled();
  endtask

  task automatic window_steps();
    int first;
    int key;

    ready_mode = READY_ALWAYS;
    cycle_limit += 2 * HOLD_TIMEOUT + 64'd100000;

    window_running_bit("line window with excess", 8'hd1, 4, 16, 10, 1'b0);
    wait_settled();
    window_running_bit("unarmed window", -1, 0, 16, 8, 1'b0);
    wait_settled();
    decision_burst("status burst across an unarmed window's decision");
    framing_burst("status burst across a framing error");

    // two lines fill both halves while the output is held, so the third pulse is dropped
    ready_mode = READY_HELD;
    for (int seq = 8'hd2; seq <= 8'hd3; seq++) begin
      push_pulse(seq, 8, 1'b0);
      wait_accepted(desc_pushed);
      play_zero_window(8, first, key);
      expect_window("overrun window", seq, 8, 8, key, 1'b0);
      wait_window_end();
    end
    window_running_bit("overrun window", 8'hd4, 5, 16, 8, 1'b1);
    ready_mode = READY_ALWAYS;
    wait_settled();

    hold_timeout("hold behind an unarmed window", -1, 8'hd5);
    hold_timeout("hold behind excess snapshots", 8'hd6, 8'hd7);
  endtask

  // stand-alone partition
  // A cycle of its clock starts at a rising edge. The bench sets the inputs and reads the registered outputs
  // inside the cycle, and a word with cq_valid and cq_ready in a cycle is taken at the edge that ends it.
  bit part_clock_on = 1'b0;
  bit part_resetting = 1'b0;
  int part_cycles = 0;

  always begin
    wait (part_clock_on);
    #(period_ns / 2.0) part_clk = ~part_clk;
  end

  task automatic part_cycle();
    @(posedge part_clk);
    #(period_ns * 0.3);
    part_cycles++;
  endtask

  function automatic bit [63:0] line_parameters(int gates, int seq);
    return {37'd0, 2'(seq), 5'd0, 10'd0, 10'(gates)};
  endfunction

  task automatic part_write(int gates);
    part_cfg_start = 1'b0;
    for (int gate = 0; gate < gates; gate++) begin
      for (int pair = 0; pair < 2; pair++) begin
        part_bw_valid = 1'b1;
        part_bw_pair = 1'(pair);
        part_bw_gate = 9'(gate);
        part_bw_data = '0;
        part_writes.push_back(gate);
        part_cycle();
      end
    end
    part_bw_valid = 1'b0;
  endtask

  task automatic part_drain(int gates, int seq);
    int taken = 0;
    int last = 0;
    int waited = 0;
    part_cq_ready = 1'b1;
    while (part_st_idle !== 1'b1 && waited < PART_WAIT_LIMIT) begin
      if (part_cq_valid === 1'b1) begin
        taken++;
        last += int'(part_cq_last === 1'b1);
        if (part_cq_seq !== 2'(seq))
          fail($sformatf("stand-alone partition: a sample has cq_seq %b, expected %0d", part_cq_seq, seq));
      end
      part_cycle();
      waited++;
    end
    if (part_st_idle !== 1'b1)
      fail($sformatf("stand-alone partition: st_idle is %b %0d cycles after cq_ready rose", part_st_idle, waited));
    if (taken != gates * PARTITION_BEAMS || last != PARTITION_BEAMS)
      fail($sformatf("stand-alone partition: %0d samples and %0d line ends left, expected %0d and %0d", taken, last,
                     gates * PARTITION_BEAMS, PARTITION_BEAMS));
  endtask

  // A line of two gates waits in the output FIFO until cq_ready rises, and the next line opens OFFSET cycles after
  // the cycle that takes the last waiting word. The partition is then idle at its ports in cycles 1 to OFFSET after
  // that cycle. st_idle must rise within PART_LAG cycles of the first of them and fall within PART_LAG cycles of the
  // last, and with no idle cycle it must not rise at all.
  task automatic part_open_after_take(int offset);
    int waiting = 2 * PARTITION_BEAMS;
    int opened;
    int taken = 0;
    int last = -1;
    int idle[$];
    int first;

    part_cq_ready = 1'b0;
    part_cfg_start = 1'b1;
    part_bw_data = line_parameters(2, 1);
    opened = part_cycles;
    part_cycle();
    part_write(2);
    while (part_cycles < opened + PART_COMPRESS_CYCLES) begin
      if (part_cycles > opened + PART_LAG && part_st_idle !== 1'b0)
        fail($sformatf("stand-alone partition: st_idle is %b %0d cycles after cfg_start", part_st_idle,
                       part_cycles - opened));
      part_cycle();
    end

    part_cq_ready = 1'b1;
    while (last < 0 || part_cycles <= last + offset + PART_LAG + 4) begin
      part_cfg_start = 1'b0;
      if (last < 0 && part_cq_valid === 1'b1 && taken == waiting - 1)
        last = part_cycles;
      if (last >= 0 && part_cycles == last + offset) begin
        if (part_st_free !== 1'b1)
          fail($sformatf("stand-alone partition: st_free is %b when the next line opens", part_st_free));
        part_cfg_start = 1'b1;
        part_bw_data = line_parameters(3, 2);
      end
      if (part_cq_valid === 1'b1)
        taken++;
      if (last >= 0 && part_cycles > last && part_cq_valid !== 1'b0)
        fail($sformatf("stand-alone partition: cq_valid is %b after the last waiting word", part_cq_valid));
      if (part_st_idle !== 1'b0 && last < 0)
        fail($sformatf("stand-alone partition: st_idle is %b while %0d samples wait", part_st_idle, waiting - taken));
      else if (part_st_idle !== 1'b0)
        idle.push_back(part_cycles - last);
      if (part_cycles > opened + PART_WAIT_LIMIT) begin
        fail("stand-alone partition: the waiting samples did not all leave");
        break;
      end
      part_cycle();
    end

    first = idle.size() > 0 ? idle[0] : -1;
    if (offset == 0 ? idle.size() > 0 : idle.size() == 0 || first < 1 || first > 1 + PART_LAG ||
                      idle[idle.size() - 1] > offset + PART_LAG || idle[idle.size() - 1] - first != idle.size() - 1)
      fail($sformatf("stand-alone partition: st_idle high for %0d cycles from %0d after the last take, cfg_start at %0d",
                     idle.size(), first, offset));
    $display("stand-alone partition: cfg_start %0d cycles after the last take, st_idle high for %0d cycles from %0d",
             offset, idle.size(), first);

    part_write(3);
    part_drain(3, 2);
  endtask

  task automatic partition_step();
    part_clock_on = 1'b1;
    part_resetting = 1'b1;
    part_rst_n = 1'b0;
    repeat (PART_RESET_CYCLES)
      part_cycle();
    part_rst_n = 1'b1;
    repeat (PART_LAG + 2)
      part_cycle();
    part_resetting = 1'b0;
    if (part_st_free !== 1'b1 || part_st_idle !== 1'b1)
      fail($sformatf("stand-alone partition: st_free %b and st_idle %b after reset, expected both high", part_st_free,
                     part_st_idle));
    for (int offset = 0; offset <= 2; offset++)
      part_open_after_take(offset);
    part_clock_on = 1'b0;
  endtask

  // results
  function automatic bit all_lines_left();
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (beam_lines[beam].size() > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_seen();
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (beam_lines[beam].size() > 0)
        return 1'b0;
    end
    foreach (status_seen[index]) begin
      if (!status_seen[index])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void report_missing();
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (beam_lines[beam].size() > 0) begin
        int line = beam_lines[beam][0];
        fail($sformatf("beam %0d: %0d lines still due, the first seq %02h stopped at gate %0d of %0d",
                       beam, beam_lines[beam].size(), line_seq[line], beam_position[beam], line_gates[line]));
      end
    end
    foreach (status_seen[index]) begin
      if (!status_seen[index])
        fail($sformatf("status code %0d seq %s (%s) did not appear", status_code[index],
                       status_seq[index] < 0 ? "--" : $sformatf("%02h", status_seq[index]), status_place[index]));
    end
  endfunction

  // a pulse leaves with all 16 beams or none
  function automatic void check_pulses();
    foreach (pulse_seq[pulse]) begin
      int complete = 0;
      foreach (line_pulse[line]) begin
        if (line_pulse[line] == pulse && line_end[line] >= 0)
          complete++;
      end
      if (complete != 0 && complete != BEAMS)
        fail($sformatf("pulse seq %02h left with %0d of %0d beams", pulse_seq[pulse], complete, BEAMS));
    end
  endfunction

  function automatic int excused_lines();
    int count = 0;
    foreach (line_excused[line])
      count += line_excused[line];
    return count;
  endfunction

  function automatic void print_figures();
    int     latency = -1;
    longint compress = -1;
    longint previous_end = -1;

    foreach (pulse_seq[pulse]) begin
      longint finished = -1;
      longint begun;
      int     window;
      if (pulse_excused[pulse] || !window_played.exists(pulse_record[pulse]) || pulse_latency[pulse] < 0)
        continue;
      window = window_played[pulse_record[pulse]];
      if (pulse_latency[pulse] > latency)
        latency = pulse_latency[pulse];
      foreach (line_pulse[line]) begin
        if (line_pulse[line] == pulse && line_end[line] > finished)
          finished = line_end[line];
      end
      // lines are compressed in arrival order, so a line that waited for the one before it is timed from that one's end
      begun = snapshot_launch[window_first[window] + window_count[window] - 1];
      if (previous_end > begun)
        begun = previous_end;
      if (finished - begun > compress)
        compress = finished - begun;
      previous_end = finished;
    end
    if (latency < 0 || compress < 0) begin
      fail("the workload gave no line to measure");
      return;
    end
    $display("FIGURE compress_cycles %0d", compress);
    $display("LINE_DONE stamps: latency %0d cycles", latency);
    $display("FIGURE latency_cycles %0d", written_most);
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    if (errors == 0 && test == "workload")
      print_figures();
    $display("checked %0d samples and %0d status words, %0d of %0d lines excused by overruns",
             samples_checked, statuses_checked, excused_lines(), line_seq.size());
    if (errors > 0)
      $fatal(1, "BENCH FAIL: %0d errors in run %s", errors, test);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
`ifdef PART_LANES
    // a partition of another size runs its own step alone, beside an idle top
    test = "partition";
    $display("stand-alone partition of %0d lanes", `PART_LANES);
    initial_reset();
    partition_step();
    finish_run();
`else
    if (!$value$plusargs("test=%s", test))
      $fatal(1, "BENCH FAIL: no +test=NAME given");
    read_case();

    // backpressure: none while throughput is measured, held for the overrun, random elsewhere
    case (test)
      "workload": ready_mode = READY_ALWAYS;
      "overrun": begin
        ready_mode = READY_HELD;
        overrun_allowed = 1'b1;
      end
      default: ready_mode = READY_RANDOM;
    endcase
    cycle_limit = 64'd400000 + 64'd60 * snapshot_total + 64'd70000 * pulse_seq.size();

    initial_reset();
    play_timeline();

    while (!drained())
      @(posedge clk);
    if (ready_mode == READY_HELD)
      ready_mode = READY_ALWAYS;

    while (!(all_seen() && core_cycle - last_output >= QUIET_CYCLES && desc_accepted == desc_pushed))
      @(posedge clk);

    // steps after the case
    case (test)
      "unarmed": window_steps();
      "pause": partition_step();
      default: ;
    endcase
    while (!(all_seen() && core_cycle - last_output >= QUIET_CYCLES && desc_accepted == desc_pushed))
      @(posedge clk);

    check_pulses();
    judge_writes();
    finish_run();
`endif
  end

endmodule

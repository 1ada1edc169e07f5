`timescale 1ns / 1ps

package slink_pkg;

  typedef struct {
    bit        valid;
    bit        frame;
    bit [15:0] data;
    int        snapshot;
  } lane_word_t;

  localparam int LANES = 4;
  localparam int WORDS_PER_SNAPSHOT = 8;
  localparam int CYCLES_PER_SNAPSHOT = 20;
  localparam int MAX_SKEW = 40;

  // stimulus from the bench
  lane_word_t lane_queue[LANES][$];
  int         skew[LANES] = '{0, 0, 0, 0};
  bit         lock = 1'b1;

  // word positions, counted from the start of the run
  longint     pushed[LANES] = '{0, 0, 0, 0};
  longint     launched[LANES] = '{0, 0, 0, 0};
  longint     word_clock_cycle = 0;

  // settings as the model sampled them on CCLK
  bit         link_reset = 1'b0;
  bit [3:0]   lane_enable = 4'hf;
  bit [3:0]   polarity = 4'h0;
  bit [15:0]  equalizer = 16'h0000;

  // time stamps: the bench counts core cycles, the model notes when a snapshot's last word left
  longint     core_cycle = 0;
  longint     snapshot_launch[int];

  // corner-turn buffer writes, noted at the SRAM pins by the bench's probes
  typedef struct {
    int     partition;
    int     gate;
    longint cycle;
  } buffer_write_t;

  buffer_write_t buffer_writes[$];
  int            buffer_probes = 0;

  function automatic void push_idle(int cycles);
    lane_word_t idle;
    idle.valid = 1'b0;
    idle.frame = 1'b0;
    idle.data = 16'h0000;
    idle.snapshot = -1;
    for (int count = 0; count < cycles; count++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[lane].push_back(idle);
        pushed[lane]++;
      end
    end
  endfunction

  // lane L carries words 8L to 8L+7 of the snapshot: I and Q of elements 4L to 4L+3
  function automatic void push_snapshot(int index, bit [15:0] values[32]);
    lane_word_t word;
    for (int position = 0; position < WORDS_PER_SNAPSHOT; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word.valid = 1'b1;
        word.frame = position == 0;
        word.data = values[WORDS_PER_SNAPSHOT * lane + position];
        word.snapshot = position == WORDS_PER_SNAPSHOT - 1 ? index : -1;
        lane_queue[lane].push_back(word);
        pushed[lane]++;
      end
    end
    push_idle(CYCLES_PER_SNAPSHOT - WORDS_PER_SNAPSHOT);
  endfunction

  function automatic bit drained();
    for (int lane = 0; lane < LANES; lane++) begin
      if (launched[lane] < pushed[lane])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint least_launched();
    longint least = launched[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (launched[lane] < least)
        least = launched[lane];
    end
    return least;
  endfunction

endpackage

// Lookup loop of one bank. A request issued in a read cycle reads the tag and record words of
// both ways of its set. In the following write cycle the six entries are compared straight from
// the SRAM outputs, and the words that change are written back at the end of that cycle.
// Tag word {6'b0, valid, line[36:10]}, record word {2'b0, entry2, entry1, entry0},
// entry {valid, write, task[7:0], timestamp[31:0]}. A free entry and the record of a free way are all zeros.
module cdu_bank_lookup
  import cdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sweep,
  input  logic [7:0]  sweep_set,

  input  logic        issue_valid,
  input  logic        issue_probe,
  input  logic        issue_rollback,
  input  logic        issue_write,
  input  logic        issue_nonspec,
  input  logic [1:0]  issue_port,
  input  logic [3:0]  issue_tag,
  input  logic [7:0]  issue_task,
  input  logic [31:0] issue_timestamp,
  input  logic [34:0] issue_line,
  input  logic        issue_epoch,

  output logic        done_lookup,
  output logic        done_probe,
  output logic [3:0]  done_status,
  output logic [7:0]  done_other,
  output logic        done_first,
  output logic [2:0]  done_victim_valid,
  output logic [23:0] done_victim_task,
  output logic [1:0]  done_port,
  output logic [3:0]  done_tag,
  output logic [7:0]  done_task,
  output logic [34:0] done_line,
  output logic        done_epoch
);

  // request stage, control
  logic stage_spec;
  logic stage_nonspec;
  logic stage_probe;
  logic stage_rollback;
  logic stage_lookup;
  logic stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_spec <= 1'b0;
      stage_nonspec <= 1'b0;
      stage_probe <= 1'b0;
      stage_rollback <= 1'b0;
    end else begin
      stage_spec <= issue_valid & ~issue_probe & ~issue_nonspec;
      stage_nonspec <= issue_valid & ~issue_probe & issue_nonspec;
      stage_probe <= issue_valid & issue_probe;
      stage_rollback <= issue_valid & issue_probe & issue_rollback;
    end
  end

  assign stage_lookup = stage_spec | stage_nonspec;
  assign stage_valid = stage_lookup | stage_probe;

  // request stage, data
  logic        stage_clk;
  logic        stage_write;
  logic        stage_inclusive;
  logic [1:0]  stage_port;
  logic [3:0]  stage_tag;
  logic [7:0]  stage_task;
  logic [31:0] stage_timestamp;
  logic [34:0] stage_line;
  logic        stage_epoch;

  cdu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(issue_valid),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_write <= issue_write;
    stage_inclusive <= issue_probe;
    stage_port <= issue_port;
    stage_tag <= issue_tag;
    stage_task <= issue_task;
    stage_timestamp <= issue_timestamp;
    stage_line <= issue_line;
    stage_epoch <= issue_epoch;
  end

  // memories
  logic [7:0]         sram_address;
  logic               sram_write;
  logic [1:0]         tag_enable;
  logic [1:0]         record_enable;
  logic [1:0]         tag_change;
  logic [1:0]         record_change;
  logic [33:0]        tag_write_data;
  logic [1:0][127:0]  record_write_data;
  logic [1:0][33:0]   tag_read_data;
  logic [1:0][127:0]  record_read_data;

  assign sram_address = sweep ? sweep_set : (stage_valid ? stage_line[7:0] : issue_line[7:0]);
  assign sram_write = sweep | stage_valid;
  assign tag_enable = {2{sweep | issue_valid}} | tag_change;
  assign record_enable = {2{sweep | issue_valid}} | record_change;
  assign tag_write_data = {6'b000000, stage_spec, stage_line[34:8] & {27{stage_spec}}};

  cdu_sram_256x34 u_tag0 (
    .clk(clk),
    .chip_enable(tag_enable[0]),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data[0])
  );

  cdu_sram_256x128 u_record0 (
    .clk(clk),
    .chip_enable(record_enable[0]),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(record_write_data[0]),
    .read_data(record_read_data[0])
  );

  cdu_sram_256x34 u_tag1 (
    .clk(clk),
    .chip_enable(tag_enable[1]),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data[1])
  );

  cdu_sram_256x128 u_record1 (
    .clk(clk),
    .chip_enable(record_enable[1]),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(record_write_data[1]),
    .read_data(record_read_data[1])
  );

  // fields of the words read
  logic [1:0]            tag_valid;
  logic [1:0]            hit;
  logic [1:0][2:0]       entry_valid;
  logic [1:0][2:0]       entry_write;
  logic [1:0][2:0][7:0]  entry_task;
  logic [1:0][2:0][31:0] entry_timestamp;
  logic [15:0]           unused_read_bits;

  for (genvar w = 0; w < 2; w++) begin : g_field
    assign tag_valid[w] = tag_read_data[w][27];
    assign hit[w] = tag_valid[w] & (tag_read_data[w][26:0] == stage_line[34:8]);

    for (genvar i = 0; i < 3; i++) begin : g_entry
      assign entry_valid[w][i] = record_read_data[w][42*i+41];
      assign entry_write[w][i] = record_read_data[w][42*i+40];
      assign entry_task[w][i] = record_read_data[w][42*i+32 +: 8];
      assign entry_timestamp[w][i] = record_read_data[w][42*i +: 32];
    end
  end

  assign unused_read_bits = {tag_read_data[1][33:28], tag_read_data[0][33:28], record_read_data[1][127:126], record_read_data[0][127:126]};

  // Entry compares, all in parallel. Later means "timestamp greater" for lookups and "greater or equal"
  // for probes. The extra low bit on the entry side turns one comparator into either test.
  logic [1:0][2:0] own;
  logic [1:0][2:0] other;
  logic [1:0][2:0] later;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    for (genvar i = 0; i < 3; i++) begin : g_entry
      assign own[w][i] = entry_valid[w][i] & (entry_task[w][i] == stage_task);
      assign other[w][i] = entry_valid[w][i] & (entry_task[w][i] != stage_task);
      assign later[w][i] = {entry_timestamp[w][i], stage_inclusive} > {stage_timestamp, 1'b0};
    end
  end

  // latest entry and lowest task between entry pairs
  logic [1:0][2:0] latest;
  logic [1:0]      first_over_second;
  logic [1:0]      first_over_third;
  logic [1:0]      second_over_third;
  logic [1:0]      task_first_below_second;
  logic [1:0]      task_first_below_third;
  logic [1:0]      task_second_below_third;

  for (genvar w = 0; w < 2; w++) begin : g_order
    assign first_over_second[w] = entry_timestamp[w][0] >= entry_timestamp[w][1];
    assign first_over_third[w] = entry_timestamp[w][0] >= entry_timestamp[w][2];
    assign second_over_third[w] = entry_timestamp[w][1] >= entry_timestamp[w][2];
    assign latest[w][0] = first_over_second[w] & first_over_third[w];
    assign latest[w][1] = ~first_over_second[w] & second_over_third[w];
    assign latest[w][2] = ~first_over_third[w] & ~second_over_third[w];
    assign task_first_below_second[w] = entry_task[w][0] < entry_task[w][1];
    assign task_first_below_third[w] = entry_task[w][0] < entry_task[w][2];
    assign task_second_below_third[w] = entry_task[w][1] < entry_task[w][2];
  end

  // per-way decisions, as if the line were on that way
  logic [1:0]      own_any;
  logic [1:0]      own_write;
  logic [1:0]      other_any;
  logic [1:0]      full;
  logic [1:0]      later_any;
  logic [1:0]      all_later;
  logic [1:0][2:0] free_first;
  logic [1:0][2:0] hit_victim;

  for (genvar w = 0; w < 2; w++) begin : g_decide
    assign own_any[w] = |own[w];
    assign own_write[w] = |(own[w] & entry_write[w]);
    assign other_any[w] = |other[w];
    assign full[w] = &entry_valid[w];
    assign later_any[w] = |(entry_valid[w] & later[w]);
    assign all_later[w] = &(~entry_valid[w] | later[w]);
    assign free_first[w][0] = ~entry_valid[w][0];
    assign free_first[w][1] = entry_valid[w][0] & ~entry_valid[w][1];
    // Slot 2 is taken whenever slots 0 and 1 are held, because a full record is never written.
    assign free_first[w][2] = entry_valid[w][0] & entry_valid[w][1];

    for (genvar i = 0; i < 3; i++) begin : g_entry
      assign hit_victim[w][i] = (stage_lookup & other[w][i] & later[w][i] & (entry_write[w][i] | stage_write))
                              | (stage_spec & full[w] & ~own_any[w] & latest[w][i] & later_any[w])
                              | (stage_rollback & other[w][i] & later[w][i] & (~own_any[w] | own_write[w]));
    end
  end

  // new line in the lowest empty way, else eviction of a way whose entries are all later
  logic       miss;
  logic [1:0] allocate;
  logic [1:0] evict;

  assign miss = ~hit[0] & ~hit[1];
  assign allocate[0] = stage_spec & miss & ~tag_valid[0];
  assign allocate[1] = stage_spec & miss & tag_valid[0] & ~tag_valid[1];
  assign evict[0] = stage_spec & miss & tag_valid[0] & tag_valid[1] & all_later[0];
  assign evict[1] = stage_spec & miss & tag_valid[0] & tag_valid[1] & ~all_later[0] & all_later[1];

  // Write-back of only the words that change. A free entry holds zeros, so its old word can stay
  // in the OR when a new entry goes into it, and the slot choice gates only the new word.
  logic [1:0][2:0] insert;
  logic [1:0][2:0] remove;
  logic [1:0][2:0] upgrade;
  logic [1:0][2:0] keep;

  for (genvar w = 0; w < 2; w++) begin : g_write_back
    assign record_change[w] = (stage_spec & hit[w] & (own_any[w] ? (stage_write & ~own_write[w]) : ~full[w]))
                            | allocate[w]
                            | (stage_probe & hit[w] & own_any[w]);
    assign tag_change[w] = allocate[w] | (stage_probe & hit[w] & own_any[w] & ~other_any[w]);
    assign record_write_data[w][127:126] = 2'b00;

    for (genvar i = 0; i < 3; i++) begin : g_entry
      assign insert[w][i] = stage_spec & ~own_any[w] & free_first[w][i];
      assign remove[w][i] = stage_probe & own[w][i];
      assign upgrade[w][i] = stage_spec & own[w][i] & stage_write;
      assign keep[w][i] = ~sweep & ~remove[w][i];
      assign record_write_data[w][42*i+41] = (keep[w][i] & entry_valid[w][i]) | insert[w][i];
      assign record_write_data[w][42*i+40] = (keep[w][i] & entry_write[w][i]) | (insert[w][i] & stage_write) | upgrade[w][i];
      assign record_write_data[w][42*i+32 +: 8] = (entry_task[w][i] & {8{keep[w][i]}}) | (stage_task & {8{insert[w][i]}});
      assign record_write_data[w][42*i +: 32] = (entry_timestamp[w][i] & {32{keep[w][i]}}) | (stage_timestamp & {32{insert[w][i]}});
    end
  end

  // outcome
  logic [2:0] victim;
  logic       victim_way;
  logic [2:0] lowest;
  logic       below_first_second;
  logic       below_first_third;
  logic       below_second_third;
  logic       granted;
  logic       recorded;

  for (genvar i = 0; i < 3; i++) begin : g_victim
    assign victim[i] = (hit[0] & hit_victim[0][i])
                     | (hit[1] & hit_victim[1][i])
                     | (evict[0] & other[0][i])
                     | (evict[1] & other[1][i]);
    assign done_victim_task[8*i +: 8] = victim_way ? entry_task[1][i] : entry_task[0][i];
  end

  assign victim_way = hit[1] | evict[1];
  assign below_first_second = victim_way ? task_first_below_second[1] : task_first_below_second[0];
  assign below_first_third = victim_way ? task_first_below_third[1] : task_first_below_third[0];
  assign below_second_third = victim_way ? task_second_below_third[1] : task_second_below_third[0];
  assign lowest[0] = victim[0] & (~victim[1] | below_first_second) & (~victim[2] | below_first_third);
  assign lowest[1] = victim[1] & (~victim[0] | ~below_first_second) & (~victim[2] | below_second_third);
  assign lowest[2] = victim[2] & (~victim[0] | ~below_first_third) & (~victim[1] | ~below_second_third);
  assign done_other = (done_victim_task[7:0] & {8{lowest[0]}})
                    | (done_victim_task[15:8] & {8{lowest[1]}})
                    | (done_victim_task[23:16] & {8{lowest[2]}});

  assign granted = (hit[0] & (own_any[0] | ~full[0]))
                 | (hit[1] & (own_any[1] | ~full[1]))
                 | (miss & ~(tag_valid[0] & tag_valid[1]));
  assign recorded = (hit[0] & ~own_any[0] & ~full[0])
                  | (hit[1] & ~own_any[1] & ~full[1])
                  | (miss & ~(tag_valid[0] & tag_valid[1]));

  always_comb begin
    if (stage_spec & ~granted) begin
      done_status = (|victim) ? STATUS_CAPACITY_ABORTED : STATUS_CAPACITY;
    end else begin
      done_status = (|victim) ? STATUS_GRANTED_ABORTED : STATUS_GRANTED;
    end
  end

  assign done_lookup = stage_lookup;
  assign done_probe = stage_probe;
  assign done_victim_valid = victim;
  assign done_first = stage_spec & recorded;
  assign done_port = stage_port;
  assign done_tag = stage_tag;
  assign done_task = stage_task;
  assign done_line = stage_line;
  assign done_epoch = stage_epoch;

endmodule

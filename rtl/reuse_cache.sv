module reuse_cache (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         lookup_valid,
  input  logic [31:0]  lookup_key,
  input  logic [21:0]  lookup_topology,
  input  logic [1:0]   lookup_generation,
  input  logic [7:0]   lookup_bank,
  input  logic [5:0]   lookup_set,
  output logic [7:0]   bank_read_enable,
  output logic [5:0]   bank_read_address [8],
  input  logic [127:0] bank_read_data [8],
  output logic [7:0]   bank_write_enable,
  output logic [5:0]   bank_write_address [8],
  output logic [127:0] bank_write_data [8],
  output logic         evaluate_valid,
  output logic         evaluate_miss,
  output logic         evaluate_set,
  output logic [15:0]  evaluate_u,
  output logic [15:0]  evaluate_v,
  input  logic         evaluated_valid,
  input  logic [23:0]  evaluated_x,
  input  logic [23:0]  evaluated_y,
  input  logic [23:0]  evaluated_z,
  output logic         vertex_valid,
  output logic [71:0]  vertex_position,
  output logic [21:0]  vertex_topology,
  output logic [1:0]   vertex_generation
);

  localparam int FIRST = 0;

  // record: position {z, y, x} in [71:0], key in [103:72]
  localparam int KEY_LOW = 72;

  // a miss carries {set, bank, key} in the payload from E2 on, a hit its position
  localparam int PAYLOAD_BANK = 32;
  localparam int PAYLOAD_SET = 40;

  logic         l1_clock;
  logic         l1_valid;
  logic [31:0]  l1_key;
  logic [21:0]  l1_topology;
  logic [1:0]   l1_generation;
  logic [7:0]   l1_bank;
  logic [5:0]   l1_set;
  logic         l1_valid_bit;
  logic         forward_block;
  logic         forward_hit;
  logic [5:1]   inflight_match;

  logic         l2_clock;
  logic         l2_forward_clock;
  logic         l2_valid;
  logic [31:0]  l2_key;
  logic [21:0]  l2_topology;
  logic [1:0]   l2_generation;
  logic [7:0]   l2_bank;
  logic [5:0]   l2_set;
  logic         l2_valid_bit;
  logic         l2_forward_block;
  logic         l2_forward_hit;
  logic [5:1]   l2_inflight_match;
  logic [71:0]  l2_forward_position;
  logic [7:0]   key_equal;
  logic         record_hit;
  logic [5:1]   source;
  logic         hit;
  logic         miss;
  logic         clear;
  logic [71:0]  record_position;
  logic [71:0]  hit_position;
  logic [1:0]   current_generation;
  logic [1:0]   generation_next;

  logic         e1_clock;
  logic         e1_valid;
  logic         e1_miss;
  logic [31:0]  e1_key;
  logic [7:0]   e1_bank;
  logic [5:0]   e1_set;
  logic [71:0]  e1_position;
  logic [21:0]  e1_topology;
  logic [1:0]   e1_generation;
  logic [4:1]   e1_fill;

  logic         e2_clock;
  logic         e2_valid;
  logic         e2_miss;
  logic [71:0]  e2_payload;
  logic [71:0]  e2_payload_next;
  logic [21:0]  e2_topology;
  logic [1:0]   e2_generation;
  logic [4:2]   e2_fill;

  logic         e3_clock;
  logic         e3_valid;
  logic         e3_miss;
  logic [71:0]  e3_payload;
  logic [21:0]  e3_topology;
  logic [1:0]   e3_generation;
  logic [4:3]   e3_fill;

  logic         s1_clock;
  logic         s1_miss;
  logic [71:0]  s1_payload;
  logic [21:0]  s1_topology;
  logic [1:0]   s1_generation;
  logic         s1_fill;

  logic         w1_clock;
  logic         w1_valid;
  logic [7:0]   w1_write_enable;
  logic [71:0]  w1_position;
  logic [71:0]  w1_position_next;
  logic [31:0]  w1_key;
  logic [5:0]   w1_set;
  logic [21:0]  w1_topology;
  logic [1:0]   w1_generation;

  // L1: bank read address
  clock_gate l1_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_enable),
    .gated_clk   (l1_clock)
  );

  always_ff @(posedge l1_clock) begin
    l1_key <= lookup_key;
    l1_topology <= lookup_topology;
    l1_generation <= lookup_generation;
    l1_set <= lookup_set;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
      l1_bank <= '0;
    end else begin
      l1_valid <= lookup_valid;
      l1_bank <= lookup_valid ? lookup_bank : '0;
    end
  end

  assign bank_read_enable = l1_bank;

  for (genvar bank = 0; bank < 8; bank++) begin : read_addresses
    assign bank_read_address[bank] = l1_set;
  end

  reuse_valid_bits valid_bits (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .clear       (clear),
    .set_bank    (w1_write_enable),
    .set_index   (w1_set),
    .read_bank   (l1_bank),
    .read_index  (l1_set),
    .read_valid  (l1_valid_bit)
  );

  // read during the write of the same bank and set
  assign forward_block = |(w1_write_enable & l1_bank) & (w1_set == l1_set);
  assign forward_hit = forward_block & (w1_key == l1_key) & (w1_generation == l1_generation);

  // in-flight keys, by their distance at L2 (1 = E1 ... 5 = W1)
  assign inflight_match[1] = (l1_key == l2_key) & (l1_generation == l2_generation);
  assign inflight_match[2] = e1_miss & (l1_key == e1_key) & (l1_generation == e1_generation);
  assign inflight_match[3] = e2_miss & (l1_key == e2_payload[31:0]) & (l1_generation == e2_generation);
  assign inflight_match[4] = e3_miss & (l1_key == e3_payload[31:0]) & (l1_generation == e3_generation);
  assign inflight_match[5] = s1_miss & (l1_key == s1_payload[31:0]) & (l1_generation == s1_generation);

  // L2: tag compare and hit select
  // a first point misses, because its valid bit is masked and no entry in flight or being written has its generation
  clock_gate l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_enable),
    .gated_clk   (l2_clock)
  );

  always_ff @(posedge l2_clock) begin
    l2_key <= l1_key;
    l2_topology <= l1_topology;
    l2_generation <= l1_generation;
    l2_bank <= l1_bank;
    l2_set <= l1_set;
    l2_valid_bit <= l1_valid_bit & ~clear & ~l1_topology[FIRST];
    l2_forward_block <= forward_block;
    l2_forward_hit <= forward_hit;
    l2_inflight_match <= inflight_match;
  end

  clock_gate l2_forward_gate (
    .clk         (clk),
    .enable      (l1_valid & forward_hit),
    .test_enable (scan_enable),
    .gated_clk   (l2_forward_clock)
  );

  always_ff @(posedge l2_forward_clock) begin
    l2_forward_position <= w1_position;
  end

  always_ff @(posedge clk) begin
    if (reset)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
  end

  // only the key compare and one or-tree follow the macro output
  for (genvar bank = 0; bank < 8; bank++) begin : compare
    assign key_equal[bank] = bank_read_data[bank][KEY_LOW +: 32] == l2_key;
  end

  assign record_hit = l2_valid_bit & ~l2_forward_block & |(l2_bank & key_equal);

  // youngest in-flight miss wins
  always_comb begin
    source = '0;
    if (l2_inflight_match[1] & e1_miss)
      source[1] = 1'b1;
    else if (l2_inflight_match[2])
      source[2] = 1'b1;
    else if (l2_inflight_match[3])
      source[3] = 1'b1;
    else if (l2_inflight_match[4])
      source[4] = 1'b1;
    else if (l2_inflight_match[5])
      source[5] = 1'b1;
  end

  assign hit = |source | l2_forward_hit | record_hit;
  assign miss = l2_valid & ~hit;

  always_comb begin
    record_position = '0;
    for (int bank = 0; bank < 8; bank++)
      record_position = record_position | (bank_read_data[bank][71:0] & {72{l2_bank[bank]}});
  end

  // a younger in-flight source overwrites this later in the delay line
  always_comb begin
    if (l2_inflight_match[5])
      hit_position = w1_position;
    else if (l2_forward_hit)
      hit_position = l2_forward_position;
    else
      hit_position = record_position;
  end

  // generation and valid bits
  assign clear = l2_valid & l2_topology[FIRST];
  assign generation_next = l2_valid ? l2_generation : current_generation;

  always_ff @(posedge clk) begin
    if (reset)
      current_generation <= '0;
    else
      current_generation <= generation_next;
  end

  // evaluator
  assign evaluate_valid = l2_valid;
  assign evaluate_miss = miss;
  assign evaluate_set = l2_generation[0];
  assign evaluate_u = l2_key[15:0];
  assign evaluate_v = l2_key[31:16];

  // E1
  clock_gate e1_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_enable),
    .gated_clk   (e1_clock)
  );

  always_ff @(posedge e1_clock) begin
    e1_key <= l2_key;
    e1_bank <= l2_bank;
    e1_set <= l2_set;
    e1_position <= hit_position;
    e1_topology <= l2_topology;
    e1_generation <= l2_generation;
    e1_fill <= {source[1], source[2], source[3], source[4]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
      e1_miss <= 1'b0;
    end else begin
      e1_valid <= l2_valid;
      e1_miss <= miss;
    end
  end

  // E2: the source of an in-flight hit is in W1 when the fill bit of this stage is set
  always_comb begin
    if (e1_miss)
      e2_payload_next = {26'd0, e1_set, e1_bank, e1_key};
    else if (e1_fill[1])
      e2_payload_next = w1_position;
    else
      e2_payload_next = e1_position;
  end

  clock_gate e2_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_enable),
    .gated_clk   (e2_clock)
  );

  always_ff @(posedge e2_clock) begin
    e2_payload <= e2_payload_next;
    e2_topology <= e1_topology;
    e2_generation <= e1_generation;
    e2_fill <= e1_fill[4:2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid <= 1'b0;
      e2_miss <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_miss <= e1_miss;
    end
  end

  // E3
  clock_gate e3_gate (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (scan_enable),
    .gated_clk   (e3_clock)
  );

  always_ff @(posedge e3_clock) begin
    if (e2_fill[2])
      e3_payload <= w1_position;
    else
      e3_payload <= e2_payload;
    e3_topology <= e2_topology;
    e3_generation <= e2_generation;
    e3_fill <= e2_fill[4:3];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_valid <= 1'b0;
      e3_miss <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_miss <= e2_miss;
    end
  end

  // S1
  clock_gate s1_gate (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_enable),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    if (e3_fill[3])
      s1_payload <= w1_position;
    else
      s1_payload <= e3_payload;
    s1_topology <= e3_topology;
    s1_generation <= e3_generation;
    s1_fill <= e3_fill[4];
  end

  always_ff @(posedge clk) begin
    if (reset)
      s1_miss <= 1'b0;
    else
      s1_miss <= e3_miss;
  end

  // W1: record register by the banks, the evaluator's valid marks the stage
  always_comb begin
    if (s1_miss)
      w1_position_next = {evaluated_z, evaluated_y, evaluated_x};
    else if (s1_fill)
      w1_position_next = w1_position;
    else
      w1_position_next = s1_payload;
  end

  clock_gate w1_gate (
    .clk         (clk),
    .enable      (evaluated_valid),
    .test_enable (scan_enable),
    .gated_clk   (w1_clock)
  );

  always_ff @(posedge w1_clock) begin
    w1_position <= w1_position_next;
    w1_key <= s1_payload[31:0];
    w1_set <= s1_payload[PAYLOAD_SET +: 6];
    w1_topology <= s1_topology;
    w1_generation <= s1_generation;
  end

  // a record of an older patch is dropped, since its valid bit was cleared at the patch start
  always_ff @(posedge clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
      w1_write_enable <= '0;
    end else begin
      w1_valid <= evaluated_valid;
      w1_write_enable <= (s1_miss & (s1_generation == generation_next)) ? s1_payload[PAYLOAD_BANK +: 8] : '0;
    end
  end

  assign bank_write_enable = w1_write_enable;

  for (genvar bank = 0; bank < 8; bank++) begin : write_ports
    assign bank_write_address[bank] = w1_set;
    assign bank_write_data[bank] = {24'd0, w1_key, w1_position};
  end

  assign vertex_valid = w1_valid;
  assign vertex_position = w1_position;
  assign vertex_topology = w1_topology;
  assign vertex_generation = w1_generation;

endmodule

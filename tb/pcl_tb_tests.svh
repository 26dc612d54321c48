// Tests of the testbench

pcl_table images[4];
pcl_rule database[4][$];

// load the directed databases; engine 3 stays disabled unless asked
task automatic load_directed(bit enable_last = 1);
  pcl_rule rules[$];
  for (int k = 0; k < 4; k++) begin
    database_rules(k, rules);
    database[k] = rules;
    images[k] = build(rules, 16'hD000 + 16'(k) * 16'h0101);
    if (k < 3 || enable_last)
      load(k, images[k]);
  end
  idle(8);
endtask

// packets in and just outside every rule of the loaded databases
task automatic lookup_rules(int per_rule, int gap = 4);
  for (int k = 0; k < 4; k++)
    for (int i = 0; i < database[k].size(); i++)
      for (int n = 0; n < per_rule; n++)
        send(2'd0, rule_window(database[k][i], n % 2 == 1), gap);
endtask

task automatic sweep_all();
  for (int k = 0; k < 4; k++)
    if (images[k] != null)
      sweep_counters(k, images[k]);
endtask

task automatic test_prefixes();
  pcl_rule rules[$];
  pcl_table image;
  bit [63:0] word;
  int group;

  // reject a group of five rules
  $display("prefixes: overfull database");
  overfull_rules(rules);
  image = new(RANGE_COUNT);
  if (image.build(rules, 0))
    fail("overfull database was accepted");

  // engine 3 left disabled returns its default action
  $display("prefixes: loading");
  load_directed(0);
  write(config_address(3, UNIT_CONTROL, 0), {47'h0, 1'b0, 16'hD3D3});
  idle(8);

  // host and short prefixes, misses in each trie
  $display("prefixes: directed lookups");
  lookup(32'h0909_0909, 32'h0A01_0203);
  lookup(32'h0909_0909, 32'h0A01_0204);
  lookup(32'h0909_0909, 32'h0A01_0200);
  lookup(32'h0909_0909, 32'h0A01_020F);
  lookup(32'h0102_0304, 32'hC0A8_0107);
  lookup(32'h0102_0305, 32'hC0A8_0107);
  lookup(32'h1234_5678, 32'hC0A8_01FE);
  lookup(32'h0102_0304, 32'hC612_0101);
  lookup(32'h0102_0305, 32'hC612_0101);
  lookup(32'h0909_0909, 32'h0909_0909);
  lookup(32'h4100_0001, 32'h6440_0001);
  lookup(32'h4200_0001, 32'h6440_0001);
  lookup(32'h0506_0708, 32'h0A14_1E28, 0, 0, 17);
  lookup(32'h0506_0709, 32'h0A14_1E28, 0, 0, 1);
  lookup(32'h8506_0708, 32'h0A14_1E29, 0, 0, 6);
  lookup(32'h0102_0304, 32'h1500_0001);
  lookup(32'h0102_0304, 32'h1600_0001);

  // set pruning in both dimensions: UDP from 1.2.3.4 to 10.1.1.1 takes the rule from any source
  lookup(32'h0102_0304, 32'h0A01_0101, 0, 0, 17);
  lookup(32'h0102_0304, 32'h0A01_0101, 0, 0, 6);
  lookup(32'h0202_0304, 32'h0A01_0101, 0, 0, 6);

  // port ranges at their edges
  $display("prefixes: range edges");
  for (int port = 998; port <= 2002; port += (port == 1001 ? 998 : 1))
    lookup(32'h0909_0909, 32'hAC10_0101, 16'(port), 53, 6);
  lookup(32'h0909_0909, 32'hAC10_0101, 1500, 52, 6);
  lookup(32'h0909_0909, 32'hAC10_0101, 1500, 54, 6);
  lookup(32'h0909_0909, 32'hAC10_0101, 1, 4999, 17);
  lookup(32'h0909_0909, 32'hAC10_0101, 1, 5000, 17);
  lookup(32'h0909_0909, 32'hAC10_0101, 1, 5100, 17);
  lookup(32'h0909_0909, 32'hAC10_0101, 1, 5101, 17);
  lookup_rules(4);

  // enable engine 3, with comparators at the top index
  $display("prefixes: port ranges");
  load(3, images[3]);
  idle(8);
  for (int port = 78; port <= 82; port++)
    lookup(32'h0909_0909, 32'h0909_0909, 2000, 16'(port), 6);
  lookup(32'h0909_0909, 32'h0909_0909, 1023, 1, 6);
  lookup(32'h0909_0909, 32'h0909_0909, 1024, 1, 6);
  lookup(32'h0909_0909, 32'h0909_0909, 0, 1, 17);
  lookup(32'h0909_0909, 32'h0909_0909, 1, 65533, 17);
  lookup(32'h0909_0909, 32'h0909_0909, 1, 65534, 17);
  lookup(32'h0909_0909, 32'h0909_0909, 1, 65535, 17);
  read(config_address(3, UNIT_RANGE, RANGE_COUNT - 1));

  // a rule naming a comparator past the last one never matches
  group = images[3].node[2][images[3].node[0][0][52:45]][52:45];
  word = images[3].rule_word[4*group];
  word[23] = 0;
  word[22:17] = 6'd50;
  write(config_address(3, UNIT_RULE, 4*group), word);
  word[22:17] = 6'(RANGE_COUNT - 1);
  write(config_address(3, UNIT_RULE, 4*group + 1), word);
  idle(8);
  for (int port = 78; port <= 82; port++)
    lookup(32'h0909_0909, 32'h0909_0909, 2000, 16'(port), 6);
  lookup(32'h0909_0909, 32'h0909_0909, 2000, 65535, 6);
  lookup_rules(2);
  sweep_all();
endtask

// a table write seen by lookups 4 to 8 cycles after it, after either issue delay, and by lookups before it
task automatic test_write_late();
  int path[16];
  bit [31:0] src;
  bit [31:0] dst;
  bit [31:0] address;
  bit [63:0] old_word;
  bit [63:0] new_word;
  int rule_index;

  load_directed();
  src = 32'h0102_0304;
  dst = 32'hC0A8_0107;
  trie_path(images[0], dst, src, path);
  rule_index = -1;
  for (int i = 0; i < 512; i++)
    if (rule_index < 0 && images[0].group_used[i / 4] && images[0].rule_word[i][48:40] == 2)
      rule_index = i;

  for (int kind = 0; kind < 5; kind++) begin
    case (kind)
      0: begin
        address = config_address(0, UNIT_RULE, rule_index);
        old_word = images[0].rule_word[rule_index];
        new_word = old_word;
        new_word[39:24] = 16'h7E57;
      end
      1: begin
        address = config_address(0, 0, 0);
        old_word = images[0].node[0][0];
        new_word = 0;
      end
      2: begin
        address = config_address(0, 3, path[15]);
        old_word = images[0].node[3][path[15]];
        new_word = old_word;
        new_word[43:28] = 0;
      end
      3: begin
        address = config_address(0, 1, path[5]);
        old_word = images[0].node[1][path[5]];
        new_word = old_word;
        new_word[44] = 0;
        new_word[43:28] = 0;
      end
      default: begin
        address = config_address(0, UNIT_CONTROL, 0);
        old_word = {47'h0, 1'b1, images[0].default_action};
        new_word = {47'h0, 1'b0, 16'hE0E0};
      end
    endcase
    $display("write_late: write kind %0d at %h", kind, address);

    // Lookups 4 and 8 cycles before the write give it a slot 5 or 3 cycles after the last lookup's.
    for (int history = 0; history < 3; history++)
      for (int after = 4; after <= 8; after++) begin
        for (int n = 0; n < history; n++)
          lookup(src, dst);
        write(address, new_word, after);
        lookup(src, dst);
        lookup(src, dst);
        idle(4);
        write(address, old_word, 12);
      end
  end

  // The last rule of a group is read after the first rule cycles of a bubble whose slot comes 3 cycles
  // later, so the write must wait for the bubble's last rule cycle.
  $display("write_late: last rule of a group, after lookups");
  rule_index = -1;
  for (int k = 0; k < 4; k++) begin
    bit [319:0] window;
    bit found;
    found = 0;
    foreach (database[k][i])
      if (!found) begin
        window = rule_window(database[k][i]);
        void'(model.engine[k].lookup(model.compose_key(k, window)));
        found = model.engine[k].matched_word % 4 == 3;
      end
    if (found) begin
      rule_index = model.engine[k].matched_word;
      old_word = model.engine[k].rule[rule_index];
      new_word = old_word;
      new_word[39:24] = 16'h7E58;
      write_after_lookups(config_address(k, UNIT_RULE, rule_index), old_word, new_word, window);
    end
  end
  if (rule_index < 0)
    fail("write_late: no lookup matches the last rule of its group");

  // Likewise the last level of each trie bank, in every engine. Only a host destination walks down to
  // level 7, so each engine takes the database of host and short prefixes.
  $display("write_late: last level of each trie bank, after lookups");
  for (int k = 0; k < 4; k++) begin
    pcl_rule rules[$];
    int host_path[16];
    prefix_rules(rules);
    database[k] = rules;
    images[k] = build(rules, 16'hD000 + 16'(k) * 16'h0101);
    load(k, images[k]);
    idle(8);
    trie_path(images[k], dst, src, path);
    trie_path(images[k], 32'h0A01_0203, src, host_path);
    for (int bank = 0; bank < 4; bank++) begin
      int word;
      word = bank == 1 ? host_path[4*bank + 3] : path[4*bank + 3];
      old_word = images[k].node[bank][word];
      new_word = old_word;
      new_word[44] = 0;
      new_word[43:28] = 0;
      write_after_lookups(config_address(k, bank, word), old_word, new_word,
                          ipv4_window(src, bank == 1 ? 32'h0A01_0203 : dst, 0, 0, 6));
    end
  end
  sweep_all();
endtask

// a table write between lookups of one key, with the last lookup before it 4 and then 8 cycles earlier
task automatic write_after_lookups(bit [31:0] address, bit [63:0] old_word, bit [63:0] new_word,
                                   bit [319:0] window);
  for (int history = 1; history < 3; history++) begin
    idle(8);
    for (int n = 0; n < history; n++)
      send(2'd0, window);
    write(address, new_word);
    send(2'd0, window);
    idle(4);
    write(address, old_word, 12);
  end
endtask

task automatic test_config();
  bit [31:0] address;

  // comparators at their reset values before any write
  $display("config: comparator reset values");
  for (int k = 0; k < 4; k++)
    queue_comparator_reads(k);
  send_queued();

  // same address in each engine, different data
  $display("config: hop count");
  for (int k = 0; k < 4; k++) begin
    write(config_address(k, UNIT_RULE, 511), 64'hA5A5_0000_0000_0000 | 64'(k) << 40 | 64'(k + 1));
    write(config_address(k, 1, 255), 64'h5A5A_0000_0000_0000 | 64'(k) << 20 | 64'(k + 3));
    write(config_address(k, UNIT_RANGE, RANGE_COUNT - 1), {31'h0, k[0], 16'(k * 100 + 200), 16'(k * 100)});
    write(config_address(k, UNIT_CONTROL, 0), {47'h0, 1'b0, 16'h1100 + 16'(k)});
  end
  for (int k = 3; k >= 0; k--) begin
    read(config_address(k, UNIT_RULE, 511));
    read(config_address(k, 1, 255));
    read(config_address(k, UNIT_RANGE, RANGE_COUNT - 1));
    read(config_address(k, UNIT_CONTROL, 0));
  end

  // back-to-back writes to one bank, then every word read
  $display("config: back-to-back writes");
  for (int w = 0; w < 16; w++)
    write(config_address(1, 2, w), random.next());
  for (int w = 0; w < 16; w++)
    read(config_address(1, 2, w));
  for (int w = 0; w < 12; w++)
    write(config_address(2, UNIT_RULE, 100 + w), random.next(), 4 + w % 4);
  for (int b = 0; b < 4; b++)
    for (int w = 0; w < 3; w++)
      write(config_address(0, b, 40 + w), random.next(), 4 + (b + w) % 4);
  for (int w = 0; w < 12; w++)
    read(config_address(2, UNIT_RULE, 100 + w), 4 + w % 3);
  for (int b = 0; b < 4; b++)
    for (int w = 0; w < 3; w++)
      read(config_address(0, b, 40 + w));

  // a top access followed by an engine table access
  $display("config: top then engine");
  write(config_address(TARGET_TOP, UNIT_COUNTER, 5), 0);
  write(config_address(0, 3, 17), 64'hFEED_0000_1234_5678);
  read(config_address(TARGET_TOP, UNIT_COUNTER, 5));
  write(config_address(3, UNIT_RULE, 17), 64'hC0DE_0000_0000_0017);
  write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16 + 3), 64'h55);
  read(config_address(0, 3, 17));
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  write(config_address(1, 0, 17), 64'h0000_1111_2222_3333);
  read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16 + 3));
  read(config_address(1, 0, 17));
  read(config_address(3, UNIT_RULE, 17));

  // reserved targets, units, indices and type
  $display("config: reserved");
  for (int target = 5; target < 16; target += 3) begin
    write(config_address(target, 0, 17), random.next());
    read(config_address(target, 0, 17));
  end
  for (int unit = 3; unit < 16; unit += 4) begin
    write(config_address(TARGET_TOP, unit, 0), random.next());
    read(config_address(TARGET_TOP, unit, 0));
  end
  for (int unit = 7; unit < 16; unit += 4) begin
    write(config_address(0, unit, 17), random.next());
    read(config_address(0, unit, 17));
    write(config_address(3, unit, 17), random.next());
  end
  read(config_address(0, 3, 17));
  read(config_address(3, UNIT_RULE, 17));
  for (int i = 13; i < 16; i++) begin
    write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 32 + i), 64'h7F);
    read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 32 + i));
  end
  send(2'd3, config_window(config_address(0, UNIT_RULE, 17), random.next()));
  send(2'd3, config_window(config_address(TARGET_TOP, UNIT_STATUS, 0), random.next()));
  read(config_address(3, UNIT_RULE, 17));
  for (int i = RANGE_COUNT - 2; i < 64; i += 5) begin
    write(config_address(2, UNIT_RANGE, i), random.next());
    read(config_address(2, UNIT_RANGE, i));
  end

  // byte-select reconfiguration under lookups
  $display("config: byte selects");
  load_directed();
  for (int j = 0; j < 4; j++) begin
    write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, j), 64'(16 + j));
    write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 4 + j), 64'(12 + j));
  end
  write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16 + 12), 64'h40 | 64'd9);
  write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16 + 4), 64'd45);
  lookup(32'h0A01_0203, 32'h0909_0909);
  lookup(32'h0909_0909, 32'h0A01_0203);
  lookup(32'h0000_0001, 32'h0A14_1E28, 0, 0, 1);
  lookup(32'h0000_0001, 32'h0A14_1E28, 0, 0, 0);
  lookup_rules(2);
  for (int j = 0; j < 13; j++)
    write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 32 + j), 64'(random.below(128)));
  lookup_rules(1);
  for (int db = 0; db < 4; db++)
    for (int j = 0; j < 13; j++)
      read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*db + j));

  // set and clear every bit of every byte select, each read back
  $display("config: byte-select bits");
  for (int pass = 0; pass < 2; pass++) begin
    for (int db = 0; db < 4; db++)
      for (int j = 0; j < 13; j++) begin
        bit [6:0] pattern;
        pattern = 7'((13 * db + j) * 37 + 42);
        write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*db + j), 64'(pass == 0 ? pattern : ~pattern));
      end
    for (int db = 0; db < 4; db++)
      for (int j = 0; j < 13; j++)
        read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*db + j));
  end
  sweep_all();

  sweep_comparators();
endtask

// Headers queued by functions and sent from one place. Each call of a waiting task grows the
// simulator's output, so the long directed sequences below share this one.
typedef struct {
  bit [1:0] kind;
  bit [319:0] window;
  int gap;
} queued_header_t;

queued_header_t queued[$];

function automatic void queue_header(bit [1:0] kind, bit [319:0] window, int gap = 4);
  queued_header_t header;
  header.kind = kind;
  header.window = window;
  header.gap = gap;
  queued.push_back(header);
endfunction

function automatic void queue_lookup(bit [31:0] src, bit [31:0] dst, bit [15:0] sport, bit [15:0] dport,
                                     bit [7:0] proto);
  queue_header(2'd0, ipv4_window(src, dst, sport, dport, proto));
endfunction

task automatic send_queued();
  while (queued.size() > 0) begin
    queued_header_t header;
    header = queued.pop_front();
    send(header.kind, header.window, header.gap);
  end
endtask

// every comparator number of one engine read back, from the last down
function automatic void queue_comparator_reads(int engine);
  for (int i = 63; i >= 0; i--)
    queue_header(2'd2, config_window(config_address(engine, UNIT_RANGE, i), random.next()));
endfunction

// the writes that load a database, then the counters cleared
function automatic void queue_load(int engine, pcl_table image);
  pcl_access_t accesses[$];
  image.writes(engine, accesses);
  foreach (accesses[i])
    queue_header(2'd1, config_window(accesses[i].address, accesses[i].data));
  foreach (image.rules[i])
    queue_header(2'd1, config_window(config_address(TARGET_TOP, UNIT_COUNTER, engine * 512 + image.rules[i].counter),
                                     0));
endfunction

// One host rule for each comparator, with its range on one port and the other port free, and
// hosts whose source addresses are siblings at each source level below bit 16.
function automatic void sweep_rules(bit destination, ref pcl_rule rules[$]);
  bit [31:0] hosts[10] = '{32'h0A0B_1110, 32'h0A0B_1111, 32'h0A0B_1112, 32'h0A0B_1115, 32'h0A0B_1119,
                           32'h0A0B_111F, 32'h0A0B_1121, 32'h0A0B_1211, 32'h0A0B_2222, 32'h0A0B_3333};
  rules.delete();
  for (int i = 0; i < RANGE_COUNT; i++) begin
    int low;
    int high;
    low = destination ? 16'hFC00 - i * 16'h0537 : 16'h0100 + i * 16'h0529;
    high = low + 3 + i % 29;
    if (destination)
      rules.push_back(make_rule(32'h2000_0000 + i, 32, 0, 0, -1, -1, -1, low, high, 16'h6000 + 16'(i), 100 + i));
    else
      rules.push_back(make_rule(32'h2000_0000 + i, 32, 0, 0, -1, low, high, -1, -1, 16'h5000 + 16'(i), 100 + i));
  end
  foreach (hosts[j])
    rules.push_back(make_rule(32'h2F00_0000, 32, hosts[j], 32, -1, -1, -1, -1, -1, 16'h7000 + 16'(j), 200 + j));
endfunction

// Look up a range rule on either side of both bounds. The other port lies inside the range
// when the selected one is outside, and outside when it is inside, so a wrong select shows.
function automatic void queue_range_edges(pcl_rule rule);
  bit destination;
  bit [15:0] low;
  bit [15:0] high;
  bit [15:0] ports[4][2];
  destination = rule.sport_any;
  low = destination ? rule.dport_low : rule.sport_low;
  high = destination ? rule.dport_high : rule.sport_high;
  ports = '{'{low - 16'd1, low}, '{low, high + 16'd1}, '{high, low - 16'd1}, '{high + 16'd1, high}};
  foreach (ports[n])
    if (destination)
      queue_lookup(32'h0909_0909, rule.dst_addr, ports[n][1], ports[n][0], 6);
    else
      queue_lookup(32'h0909_0909, rule.dst_addr, ports[n][0], ports[n][1], 6);
endfunction

// source hosts and their unused neighbours
function automatic void queue_source_hosts(pcl_rule rules[$]);
  foreach (rules[i])
    if (rules[i].src_len == 32) begin
      queue_lookup(rules[i].src_addr, rules[i].dst_addr, 16'(i), 16'(i), 17);
      queue_lookup(rules[i].src_addr ^ 32'h0000_0400, rules[i].dst_addr, 16'(i), 16'(i), 17);
    end
endfunction

// All comparators of engine 0 on the source port and then on the destination port, looked up at
// their bounds and read back, then reset in traffic and looked up again
task automatic sweep_comparators();
  pcl_rule rules[$];
  pcl_table image;

  for (int part = 0; part < 4; part++) begin
    case (part)
      0, 1: begin
        if (part == 0)
          $display("config: comparators of engine 0 on the source port");
        else
          $display("config: comparators of engine 0 on the destination port");
        sweep_rules(part, rules);
        image = build(rules, 16'hDEF0 + 16'(part));
        for (int i = 0; i < RANGE_COUNT; i++)
          if (!image.range_used[i])
            fail($sformatf("comparator %0d is not in the sweep", i));
        queue_load(0, image);
        queued[$].gap = 12;
        foreach (rules[i])
          if (rules[i].src_len == 0)
            queue_range_edges(rules[i]);
        queue_source_hosts(rules);
        queue_comparator_reads(0);
      end
      2: begin
        $display("config: lookups in flight at a reset");
        for (int i = 0; i < 12; i++)
          queue_header(2'd0, rule_window(rules[i * 5 % rules.size()]), 4 + i % 2);
      end
      default: begin
        // comparators empty and the engine disabled, then enabled with the tables kept
        $display("config: comparators after the reset");
        queue_comparator_reads(0);
        queue_header(2'd2, config_window(config_address(0, UNIT_CONTROL, 0), random.next()));
        queue_lookup(32'h0909_0909, rules[0].dst_addr, 0, rules[0].dport_low, 6);
        queue_header(2'd1, config_window(config_address(0, UNIT_CONTROL, 0), {47'h0, 1'b1, 16'h0D0D}), 12);
        for (int i = 0; i < RANGE_COUNT; i += 7)
          queue_range_edges(rules[i]);
        queue_source_hosts(rules);
        foreach (rules[i])
          queue_header(2'd1, config_window(config_address(TARGET_TOP, UNIT_COUNTER, rules[i].counter), 0));
      end
    endcase

    // The sweep starts from reset, with the byte selects at their defaults and the other engines
    // disabled, and the last part follows a reset with lookups in flight.
    if (part != 1 && part != 2) begin
      reset_pulse(8);
      idle(7);
    end
    send_queued();
  end
endtask

// counters read and cleared under back-to-back hits on one rule
task automatic test_counters();
  load_directed();
  $display("counters: hits with reads and clears");
  for (int n = 0; n < 60; n++) begin
    int gap;
    gap = 4 + (n / 3) % 4;
    case (n % 6)
      2: write(config_address(TARGET_TOP, UNIT_COUNTER, 6), 0, gap);
      4: read(config_address(TARGET_TOP, UNIT_COUNTER, 2*512 + 32), gap);
      5: write(config_address(TARGET_TOP, UNIT_COUNTER, 2*512 + 32), 0, gap);
      default: lookup(32'h0909_0000 + n, 32'h0A00_0000 + n, 0, 0, 17, gap);
    endcase
  end
  for (int n = 0; n < 16; n++)
    lookup(32'h0909_0000 + n, 32'h0A00_0000 + n, 0, 0, 17, 4);
  read(config_address(TARGET_TOP, UNIT_COUNTER, 6));
  lookup_rules(3);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  sweep_all();
endtask

// headers closer than 4 cycles are dropped and counted
task automatic test_spacing();
  load_directed();
  $display("spacing: close headers");
  for (int n = 0; n < 40; n++)
    lookup(32'h0909_0000 + n, 32'h0A00_0000 + n, 0, 0, 17, 1 + n % 5);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0), 1);
  idle(3);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0), 2);
  lookup(32'h0909_0909, 32'h0A01_0203, 0, 0, 6, 2);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0), 3);
  write(config_address(TARGET_TOP, UNIT_STATUS, 0), random.next(), 1);
  write(config_address(TARGET_TOP, UNIT_COUNTER, 6), 0, 3);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  for (int n = 0; n < 200; n++) begin
    bit [319:0] window;
    if (n % 7 == 0)
      window = config_window(config_address(TARGET_TOP, UNIT_STATUS, 0), 0);
    else
      window = rule_window(database[n % 4][n % database[n % 4].size()]);
    step_window = window;
    step(1, n % 7 == 0 ? 2'd2 : 2'd0, new_tag());
  end
  idle(3);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));

  // saturate the drop count with a header in every cycle
  $display("spacing: drop count to saturation");
  step_window = config_window(config_address(TARGET_TOP, UNIT_STATUS, 0), 0);
  for (int n = 0; n < 4 * 65536 / 3 + 40; n++)
    step(1, 2'd3, new_tag());
  idle(3);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  write(config_address(TARGET_TOP, UNIT_STATUS, 0), 0);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  sweep_all();
endtask

// reset at each phase of a counter update, then the other counters read back
task automatic test_reset_counter();
  load_directed();
  for (int phase = 37; phase <= 53; phase++) begin
    // give counters 10 and 12 known counts
    lookup(32'h0909_0909, 32'hC0A8_0201);
    lookup(32'h0909_0909, 32'hCB00_7181);
    lookup(32'h0909_0909, 32'hCB00_7182);
    idle(LATENCY);

    // a hit on counter 6 and a clear of counter 1 in flight
    step_window = ipv4_window(32'h0909_0909, 32'h0A00_0001, 0, 0, 6);
    step(1, 2'd0, new_tag());
    if (phase % 2 == 0) begin
      idle(3);
      step_window = config_window(config_address(TARGET_TOP, UNIT_COUNTER, 1), 0);
      step(1, 2'd1, new_tag());
      idle(phase - 4);
    end else begin
      idle(phase);
    end
    $display("reset_counter: reset %0d cycles after a hit", phase);
    reset_pulse(8);
    idle(7);
    read(config_address(TARGET_TOP, UNIT_COUNTER, 10));
    read(config_address(TARGET_TOP, UNIT_COUNTER, 12));
    write(config_address(TARGET_TOP, UNIT_COUNTER, 6), 0);
    write(config_address(TARGET_TOP, UNIT_COUNTER, 1), 0);
    write(config_address(0, UNIT_CONTROL, 0), {47'h0, 1'b1, images[0].default_action});
    idle(8);
  end
  sweep_all();
endtask

// reset at each phase of a table write, then the other words read back
task automatic test_reset_table();
  bit [31:0] address;
  bit [63:0] old_word;
  int unit;
  int index;
  load_directed();
  for (int phase = 0; phase <= 46; phase++) begin
    unit = phase % 5;
    index = unit < 4 ? 200 + phase : 400 + phase;
    address = config_address(1, unit, index);
    write(address, 64'h1111_0000_0000_0000 | 64'(phase));
    write(config_address(1, unit, index + 1), 64'h2222_0000_0000_0000 | 64'(phase));
    idle(4);
    lookup(32'h0506_0708, 32'h0A14_1E28);
    step_window = config_window(address, 64'h3333_0000_0000_0000 | 64'(phase));
    step(1, 2'd1, new_tag());
    idle(phase);
    $display("reset_table: reset %0d cycles after a write to unit %0d", phase, unit);
    reset_pulse(8);
    idle(7);
    read(address);
    read(config_address(1, unit, index + 1));
    read(config_address(1, 0, 0));
    read(config_address(1, UNIT_RULE, 4 * images[1].node[2][images[1].node[0][0][52:45]][52:45]));
    read(config_address(1, UNIT_CONTROL, 0));
    write(config_address(1, UNIT_CONTROL, 0), {47'h0, 1'b1, images[1].default_action});
    lookup(32'h0506_0708, 32'h0A14_1E28);
  end

  // every kind of table write with the reset at its edge, after both issue delays
  $display("reset_table: resets at the cycle in which each table write executes");
  for (int unit = 0; unit < 5; unit++)
    for (int delay = 0; delay < 2; delay++)
      for (int early = 0; early < 2; early++)
        reset_at_write(config_address(2, unit, (unit < 4 ? 120 : 320) + 2*delay + early),
                       64'h4444_0000_0000_0000 | 64'(16*unit + 4*delay + early), delay, early);
  sweep_all();
endtask

// Write one table word, then reset so that the engines see the reset in the cycle in which the write executes
// (early 0) or one cycle before (early 1). Only the first write is complete. In test mode the engines see
// the pin in the cycle that drives it, otherwise 3 cycles later.
task automatic reset_at_write(bit [31:0] address, bit [63:0] data, int delay, int early);
  int offset;
  int phase;
  offset = address[27:24] < 4 ? 8*address[27:24] + 6 : 38;
  phase = offset + delay + (test_mode ? 3 : 0) - early;
  idle(8);
  if (delay == 1)
    lookup(32'h0506_0708, 32'h0A14_1E28);
  step_window = config_window(address, data);
  step(1, 2'd1, new_tag());
  if (last_delay() != delay)
    fail($sformatf("write to %h took issue delay %0d, not %0d", address, last_delay(), delay));
  idle(phase);
  reset_pulse(8);
  idle(7);
  read(address, LATENCY);
endtask

// minimum resets, alone and in traffic, with a header in the first accepted cycle
task automatic test_reset_short();
  load_directed();
  idle(LATENCY);
  for (int phase = 0; phase < 12; phase++) begin
    $display("reset_short: reset at phase %0d", phase);
    for (int n = 0; n < 3 + phase; n++)
      send(2'd0, rule_window(database[n % 4][n % database[n % 4].size()]), n == 2 + phase ? 1 : 4);
    reset_pin = 0;
    for (int n = 0; n < 8 + 5; n++) begin
      if (n == 8)
        reset_pin = 1;
      step_window = config_window(config_address(TARGET_TOP, UNIT_STATUS, 0), 0);
      step(n >= 2 && n % 2 == 0, 2'(n % 3), new_tag());
    end
    if (phase % 3 == 2) begin
      // a read in the free cycle, and nothing for three cycles after it
      step();
      step_window = config_window(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*(phase % 4) + 12), 0);
      step(1, 2'd2, new_tag());
      idle(4);
    end else begin
      step();
      step();
      read(config_address(TARGET_TOP, phase % 2 == 0 ? UNIT_STATUS : UNIT_BYTE_SELECT, phase % 2 == 0 ? 0 : phase));
    end
    lookup(32'h0506_0708, 32'h0A14_1E28);
    read(config_address(1, UNIT_RANGE, RANGE_COUNT - 1));
    write(config_address(phase % 4, UNIT_CONTROL, 0), {47'h0, 1'b1, images[phase % 4].default_action});
    idle(8);
    lookup(32'h0506_0708, 32'h0A14_1E28);
    if (phase % 4 == 3)
      idle(60);
  end

  // back to back, each at the minimum length
  for (int n = 0; n < 3; n++) begin
    reset_pulse(8);
    idle(7);
    read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 5));
  end
  load_directed();
  lookup_rules(1);
  sweep_all();
endtask

// random databases and random traffic of every kind
task automatic test_random();
  pcl_rule rules[$];
  for (int k = 0; k < 4; k++) begin
    images[k] = random_database(10, 16 + 40*k, 16'(random.word()), rules);
    database[k] = rules;
    load(k, images[k]);
  end
  idle(8);
  $display("random: traffic");
  for (int n = 0; n < 700; n++) begin
    int choice;
    int k;
    int gap;
    k = random.below(4);
    choice = random.below(100);
    gap = random.below(10) == 0 ? 1 + random.below(3) : 4 + random.below(6);
    if (choice < 70) begin
      pcl_rule rule;
      rule = database[k][random.below(database[k].size())];
      send(2'd0, rule_window(rule, random.below(4) == 0), gap);
    end else if (choice < 74) begin
      bit [31:0] src;
      bit [31:0] dst;
      src = random.word();
      dst = random.word();
      lookup(src, dst, 16'(random.word()), 16'(src ^ dst), 8'(dst[4:0]), gap);
    end
    else if (choice < 80)
      write(config_address(TARGET_TOP, UNIT_COUNTER, 512*k + database[k][random.below(database[k].size())].counter),
            0, gap);
    else if (choice < 83)
      read(config_address(TARGET_TOP, UNIT_COUNTER, 512*k + database[k][random.below(database[k].size())].counter),
           gap);
    else if (choice < 86)
      write(config_address(k, UNIT_CONTROL, 0), {47'h0, k != 3 || choice != 85, 16'(random.word())}, gap);
    else if (choice < 89) begin
      int group;
      int word;
      bit [63:0] value;
      group = random.below(128);
      word = 4*group + random.below(4);
      if (images[k].group_used[group]) begin
        value = images[k].rule_word[word];
        value[39:24] = 16'(random.word());
        write(config_address(k, UNIT_RULE, word), value, gap);
      end else begin
        read(config_address(k, UNIT_RULE, word), gap);
      end
    end else if (choice < 92) begin
      int index;
      index = RANGE_COUNT - 1 - random.below(8);
      if (images[k].range_used[index])
        write(config_address(k, UNIT_RANGE, index),
              {31'h0, images[k].range_select[index], images[k].range_high[index] + 16'(choice - 89),
               images[k].range_low[index] - 16'(choice - 89)}, gap);
      else
        read(config_address(k, UNIT_RANGE, index), gap);
    end else if (choice < 94)
      write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + random.below(13)), 64'(n % 128), gap);
    else if (choice < 96) begin
      int unit;
      int widths[4] = '{64, 2048, 1, 2048};
      unit = random.below(4);
      read(config_address(TARGET_TOP, unit, random.below(widths[unit])), gap);
    end else if (choice < 98) begin
      int unit;
      int widths[8] = '{256, 256, 256, 256, 512, 64, 1, 512};
      unit = random.below(8);
      read(config_address(k, unit, random.below(widths[unit])), gap);
    end
    else
      send(choice[0] ? 2'd2 : 2'd3, config_window({4'(5 + n % 11), 28'(random.word())}, 64'(n)), gap);
  end
  for (int k = 0; k < 4; k++)
    for (int j = 0; j < 13; j++)
      read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + j));
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  sweep_all();
endtask

// one header every 4 cycles, mostly lookups, with a table update in the middle
task automatic test_workload();
  pcl_rule rules[$];
  pcl_rule next_rules[$];
  pcl_table next_image;
  pcl_access_t update[$];
  int packets;
  int start;

  load_directed();
  random_rules(1, 0, next_rules);
  next_image = random_database(8, 60, 16'hB0B0, next_rules, images[1]);
  next_image.writes(1, update, 1);
  foreach (next_rules[i])
    write(config_address(TARGET_TOP, UNIT_COUNTER, 512 + next_rules[i].counter), 0);
  idle(LATENCY + 4);

  $display("workload: %0d update writes among the lookups", update.size());
  measuring = 1;
  start = cycle;
  packets = 0;
  for (int n = 0; n < 1200; n++) begin
    int k;
    int choice;
    k = random.below(4);
    choice = random.below(100);
    if (n >= 400 && n % 8 == 0 && update.size() > 0) begin
      pcl_access_t access;
      access = update.pop_front();
      write(access.address, access.data);
      if (update.size() == 0) begin
        database[1] = next_rules;
        images[1] = next_image;
      end
    end else if (choice < 90)
      send(2'd0, rule_window(database[k][random.below(database[k].size())], choice < 18));
    else if (choice < 93)
      write(config_address(TARGET_TOP, UNIT_COUNTER, 512*k + database[k][random.below(database[k].size())].counter),
            0);
    else if (choice < 95)
      read(config_address(TARGET_TOP, UNIT_STATUS, 0));
    else if (choice < 97)
      write(config_address(k, UNIT_CONTROL, 0), {47'h0, 1'b1, 16'(random.word())});
    else
      read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + random.below(13)));
    packets++;
  end
  drain();
  measuring = 0;
  if (latency_min != latency_max)
    fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
  if (measured_results != packets)
    fail($sformatf("%0d results for %0d packets", measured_results, packets));
  $display("FIGURE packet_mpps %0.2f",
           measured_results * 1000.0 / ((last_result_cycle - first_result_cycle + 4) * period_ns));
  $display("FIGURE latency_cycles %0d", latency_min);
  sweep_all();
endtask

// a lookup of one rule with its key bytes moved to other window bytes
task automatic lookup_moved(pcl_rule rule, int layout[12], bit near_miss, int gap = 4);
  bit [319:0] window;
  bit [319:0] moved;
  window = rule_window(rule, near_miss);
  moved = window;
  for (int j = 0; j < 12; j++)
    moved[8*layout[j] +: 8] = window[8*(12 + j) +: 8];
  send(2'd0, moved, gap);
endtask

// short directed checks of single registers, words and cycles
task automatic test_isolation();
  pcl_rule rules[$];
  int layout[2][12] = '{'{32, 33, 34, 35, 36, 37, 38, 39, 24, 25, 26, 27},
                        '{24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35}};
  int spare[3];
  int found;

  // comparators written one at a time, then all read back
  $display("isolation: range comparators");
  for (int k = 0; k < 4; k++)
    for (int i = 0; i < 8; i++)
      write(config_address(k, UNIT_RANGE, i), {31'h0, i[0], 16'h4000 + 16'(k * 256 + i), 16'(k * 256 + i)}, 4 + i % 2);
  for (int pass = 0; pass < 2; pass++)
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 8; i++)
        read(config_address(k, UNIT_RANGE, i), 4 + pass);
  for (int i = 30; i < 35; i++) begin
    write(config_address(0, UNIT_RANGE, i), {31'h0, 1'b1, 16'h8000 + 16'(i), 16'(i * 3)}, 4 + i % 3);
    read(config_address(0, UNIT_RANGE, i));
  end
  for (int i = 30; i < 35; i++)
    read(config_address(0, UNIT_RANGE, i), 5);

  // top accesses right after engine accesses
  $display("isolation: top after engine");
  for (int k = 0; k < 4; k++) begin
    write(config_address(k, UNIT_CONTROL, 0), {47'h0, 1'b0, 16'hC100 + 16'(k)});
    write(config_address(k, UNIT_RULE, 3), 64'h7700_0000_0000_0000 | 64'(k + 1));
    write(config_address(k, 0, 3), 64'h0066_0000_0000_0000 | 64'(k + 9));
  end
  for (int k = 0; k < 4; k++)
    for (int gap = 4; gap < 6; gap++) begin
      read(config_address(k, UNIT_CONTROL, 0), gap);
      read(config_address(TARGET_TOP, UNIT_STATUS, 0), gap);
      write(config_address(k, UNIT_RULE, 3), 64'h7700_0000_0000_0000 | 64'(k + 1), gap);
      read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + 2), gap);
      read(config_address(k, UNIT_RULE, 3), gap);
      write(config_address(TARGET_TOP, UNIT_STATUS, 0), 0, gap);
      read(config_address(k, 0, 3), gap);
      write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + 2), 64'd14, gap);
      lookup(32'h0102_0304, 32'h0506_0708, 0, 0, 6, gap);
      read(config_address(TARGET_TOP, 5, 0), gap);
      write(config_address(k, UNIT_CONTROL, 0), {47'h0, 1'b0, 16'hC100 + 16'(k)}, gap);
      read(config_address(4 + k, UNIT_CONTROL, 0), gap);
    end

  // counters on both halves of each database's counter space
  $display("isolation: counters above 128");
  load_directed();
  for (int k = 0; k < 4; k++) begin
    for (int i = 0; i < database[k].size(); i++)
      if (i % 2 == 1 && database[k][i].counter < 128)
        database[k][i].counter += 128;
    images[k] = build(database[k], images[k].default_action);
    load(k, images[k]);
  end
  idle(8);
  lookup_rules(2);
  sweep_all();

  // neighbour trie words, with lookups between the accesses
  $display("isolation: trie words");
  for (int k = 2; k < 4; k++)
    for (int b = 0; b < 4; b++) begin
      found = 0;
      for (int w = 255; w >= 0 && found < 3; w--)
        if (!images[k].node_used[b][w] && !images[k].avoid_node[b][w]) begin
          spare[found] = w;
          found++;
        end
      for (int n = 0; n < found; n++) begin
        write(config_address(k, b, spare[n]), 64'h1234_0000_0000_0000 | 64'(k * 1000 + b * 100 + n));
        send(2'd0, rule_window(database[k][n % database[k].size()]));
        send(2'd0, rule_window(database[k][(n + 1) % database[k].size()], 1), 5);
      end
      for (int n = 0; n < found; n++) begin
        read(config_address(k, b, spare[n]));
        send(2'd0, rule_window(database[k][n % database[k].size()]));
      end
    end
  lookup_rules(1);

  // key bytes taken from window bytes 24 to 39
  $display("isolation: byte selects");
  for (int pass = 0; pass < 2; pass++)
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 12; j++)
        write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + j), 64'(layout[pass][j]));
      idle(8);
      for (int i = 0; i < database[k].size(); i++) begin
        lookup_moved(database[k][i], layout[pass], 0);
        lookup_moved(database[k][i], layout[pass], 1);
      end
      for (int j = 0; j < 12; j++)
        write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + j), 64'(12 + j));
      read(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + 11));
    end

  // a slot after a long idle, then pairs five cycles apart
  $display("isolation: slot spacing after idle");
  for (int n = 0; n < 24; n++) begin
    idle(8 + n % 5);
    send(2'd0, rule_window(database[n % 4][n % database[n % 4].size()]), 4 + n % 2);
    send(2'd0, rule_window(database[(n + 1) % 4][0]), 5);
    if (n % 3 == 0)
      write(config_address(n % 4, UNIT_RULE, 5), 64'(n), 5);
    send(2'd0, rule_window(database[(n + 2) % 4][0], n % 2 == 1), 4);
    read(config_address(n % 4, UNIT_RULE, 5), 5);
  end
  sweep_all();

  // Run traffic with test_mode high and scan_en low, as in scan capture. With rst_n held
  // high the bypassed reset paths must leave every engine running and the ring closed.
  $display("isolation: test mode with scan enable low");
  idle(4);
  test_mode = 1;
  idle(4);
  for (int k = 0; k < 4; k++)
    write(config_address(k, UNIT_CONTROL, 0), {47'h0, 1'b1, 16'hA500 + 16'(k)});
  idle(8);
  lookup_rules(1);
  for (int k = 0; k < 4; k++) begin
    read(config_address(k, UNIT_CONTROL, 0));
    read(config_address(k, UNIT_RANGE, RANGE_COUNT - 1));
  end
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));

  // resets in test mode, which reach the top and the engines at once
  $display("isolation: resets in test mode at the edge of a rule write");
  for (int early = 0; early < 2; early++)
    reset_at_write(config_address(1, UNIT_RULE, 450 + early), 64'h5555_0000_0000_0000 | 64'(early), 1, early);
  write(config_address(0, UNIT_CONTROL, 0), {47'h0, 1'b1, 16'hA500});
  idle(8);
  lookup_rules(1);
  drain();
  test_mode = 0;
  idle(4);
  lookup_rules(1);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  sweep_all();

  // pass-through around resets
  $display("isolation: resets");
  for (int n = 0; n < 4; n++) begin
    idle(n);
    reset_pulse(8 + n);
    idle(7);
    lookup(32'h0102_0304, 32'h0506_0708);
  end
endtask

// Send one header, then fill its gap with idle-bus noise and, where the mask has a bit, a header that the
// spacing check drops. Bit i of the mask stands for the cycle i+1 after the header.
task automatic send_between(bit [1:0] kind, bit [319:0] window, int gap, bit [2:0] drops, bit [1:0] drop_kind,
                            bit [319:0] drop_window);
  step_window = window;
  step(1, kind, new_tag());
  for (int i = 1; i < gap; i++) begin
    if (i <= 3 && drops[i - 1]) begin
      step_window = drop_window;
      step(1, drop_kind, new_tag());
    end else begin
      step();
    end
  end
endtask

// a window that changes the keys or the tables if a dropped header were taken
function automatic bit [319:0] drop_window(int n, bit [1:0] kind);
  int k;
  k = (n + 1) % 4;
  case (kind)
    2'd0: return rule_window(database[k][(n / 4) % database[k].size()], n % 2 == 1);
    2'd1: return config_window(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + n % 13), 64'(40 + n % 24));
    default: return config_window(config_address(k, UNIT_CONTROL, 0), random.next());
  endcase
endfunction

// the issue delay of the last accepted header
function automatic int last_delay();
  return model.queue[model.queue.size() - 1].delay;
endfunction

// header windows held from one accepted header to the next
task automatic test_window_hold();
  int delays[2];

  load_directed();
  delays = '{0, 0};

  // Lookups at gaps of 4 to 7 give both issue delays. Every gap carries idle-bus noise, and up to three
  // headers that are dropped for spacing, with windows of other rules or of configuration packets.
  $display("window_hold: lookups between noise and dropped headers");
  for (int n = 0; n < 96; n++) begin
    int k;
    bit [1:0] drop_kind;
    k = n % 4;
    drop_kind = 2'((n / 8) % 3);
    send_between(2'd0, rule_window(database[k][(n / 4) % database[k].size()], n % 5 == 4), 4 + n % 4, 3'(n % 8),
                 drop_kind, drop_window(n, drop_kind));
    delays[last_delay()]++;
  end
  $display("window_hold: %0d lookups with issue delay 0 and %0d with delay 1", delays[0], delays[1]);
  if (delays[0] == 0 || delays[1] == 0)
    fail("window_hold: the lookups did not take both issue delays");

  // A configuration write, then a lookup that depends on it, with dropped headers between them. Default
  // actions and byte selects are exactly ordered from 4 cycles on, table words from 8.
  $display("window_hold: configuration writes followed by lookups");
  for (int n = 0; n < 16; n++) begin
    int k;
    int gap;
    bit [2:0] drops;
    bit [31:0] address;
    bit [63:0] data;
    pcl_rule rule;
    k = n % 4;
    gap = 4 + (n / 4) % 2;
    drops = 3'(7 - n % 4);
    rule = database[k][n % database[k].size()];
    idle(n % 3 == 0 ? 8 : 1);
    case (n / 4)
      0: begin
        address = config_address(k, UNIT_CONTROL, 0);
        data = {47'h0, 1'b1, 16'hA000 + 16'(n)};
      end
      1: begin
        address = config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + 4);
        data = 64'd16 + 64'(n % 2);
      end
      2: begin
        int group;
        group = images[k].node[2][images[k].node[0][0][52:45]][52:45];
        address = config_address(k, UNIT_RULE, 4*group);
        data = images[k].rule_word[4*group];
        data[39:24] = 16'hB000 + 16'(n);
        gap = 8;
      end
      default: begin
        address = config_address(k, UNIT_RANGE, RANGE_COUNT - 1);
        data = random.next();
      end
    endcase
    send_between(2'd1, config_window(address, data), gap, drops, 2'((n + 1) % 3), drop_window(n, 2'((n + 1) % 3)));
    send_between(2'd0, rule_window(rule, n % 2 == 1), 4, drops, 2'(n % 3), drop_window(n + 5, 2'(n % 3)));
    send_between(2'd0, ipv4_window(random.word(), random.word(), 16'(n), 16'(n), 6), 5, 3'b111, 2'd1,
                 drop_window(n, 2'd1));
    send_between(2'd2, config_window(address, random.next()), 4, drops, 2'd0, drop_window(n + 2, 2'd0));
  end

  // put the databases back and check the drop count
  for (int k = 0; k < 4; k++) begin
    write(config_address(k, UNIT_CONTROL, 0), {47'h0, 1'b1, images[k].default_action});
    write(config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16*k + 4), 64'd16);
  end
  idle(8);
  lookup_rules(1);
  read(config_address(TARGET_TOP, UNIT_STATUS, 0));
  sweep_all();
endtask

// Arm the bound fault injector for the next header, a configuration packet of this kind to address, and
// tell the model. The injector flips a bit of the message as it leaves the last engine.
function automatic void arm_ring_fault(bit [1:0] kind, bit [31:0] address);
  bit [1:0] opcode;
  if (!ring_faults)
    return;
  opcode = address[31:28] < 4 && address[27:24] <= UNIT_CONTROL ? kind : 2'd0;
  ring_fault_header = {opcode, address[29:28], address[26:24], address[8:0]};
  ring_fault_armed = 1;
  model.ring_fault(cycle + 1);
endfunction

// a ring check error against status reads and writes 4, 7 and 8 cycles after its packet
task automatic test_status_window();
  int distances[3] = '{4, 7, 8};
  bit [31:0] status;
  bit [31:0] targets[3];

  status = config_address(TARGET_TOP, UNIT_STATUS, 0);
  targets = '{config_address(2, UNIT_RANGE, 7), config_address(TARGET_TOP, UNIT_BYTE_SELECT, 16 + 3),
              config_address(1, UNIT_CONTROL, 0)};
  if (ring_faults)
    $display("status_window: returning ring messages corrupted by the bound injector");
  else
    $display("status_window: no fault injector, so every status access must see no ring error");
  write(status, 0, 12);

  for (int access = 0; access < 2; access++)
    foreach (distances[i])
      for (int t = 0; t < 3; t++) begin
        bit [1:0] kind;
        kind = t == 2 ? 2'd2 : 2'd1;
        $display("status_window: status %s %0d cycles after a %s of %h", access == 0 ? "read" : "write",
                 distances[i], kind == 1 ? "write" : "read", targets[t]);
        arm_ring_fault(kind, targets[t]);
        send(kind, config_window(targets[t], 64'(t + 17)), distances[i]);
        if (access == 0)
          read(status, 8);
        else
          write(status, 0, 8);
        ring_fault_armed = 0;

        // later accesses see the error, or its clear, in header order
        read(status, 8);
        write(status, 0, 8);
        read(status, 12);
      end

  if (ring_faults && model.status_exact_errors == 0)
    fail("status_window: no status read returned the ring error");
  $display("status_window: %0d reads returned the error in header order, %0d took the free order",
           model.status_exact_errors, model.status_free_reads);
  read(status);
endtask

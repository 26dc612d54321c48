// STEWARTIA-PCL reference model

package pcl_model_pkg;

  localparam int LATENCY = 49;
  localparam int ENGINES = 4;

  // configuration address fields
  localparam bit [3:0] TARGET_TOP = 4'd4;
  localparam bit [3:0] UNIT_RULE = 4'd4;
  localparam bit [3:0] UNIT_RANGE = 4'd5;
  localparam bit [3:0] UNIT_CONTROL = 4'd6;
  localparam bit [3:0] UNIT_BYTE_SELECT = 4'd0;
  localparam bit [3:0] UNIT_COUNTER = 4'd1;
  localparam bit [3:0] UNIT_STATUS = 4'd2;

  typedef struct packed {
    bit [31:0] address;
    bit [63:0] data;
  } pcl_access_t;

  typedef struct packed {
    bit hit;
    bit [8:0] counter;
    bit [15:0] action;
    bit unknown;
  } pcl_outcome_t;

  function automatic bit [31:0] config_address(int target, int unit, int index);
    bit [31:0] address;
    address = 0;
    address[31:28] = target[3:0];
    address[27:24] = unit[3:0];
    address[10:0] = index[10:0];
    return address;
  endfunction

  function automatic bit [31:0] prefix_mask(bit [31:0] address, int length);
    if (length <= 0)
      return 32'h0;
    return address & (32'hFFFF_FFFF << (32 - length));
  endfunction

  function automatic bit prefix_covers(bit [31:0] prefix, int length, bit [31:0] address);
    return prefix_mask(prefix, length) == prefix_mask(address, length);
  endfunction

  // xorshift generator, the same in every simulator
  class pcl_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int unsigned word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction

    function bit [319:0] wide();
      bit [319:0] value;
      for (int i = 0; i < 5; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // one rule of a database, priority by list position
  class pcl_rule;
    bit [31:0] dst_addr;
    int dst_len;
    bit [31:0] src_addr;
    int src_len;
    bit proto_any;
    bit [7:0] proto;
    bit sport_any;
    bit [15:0] sport_low;
    bit [15:0] sport_high;
    bit dport_any;
    bit [15:0] dport_low;
    bit [15:0] dport_high;
    bit [15:0] action;
    bit [8:0] counter;

    // negative protocol or port bound means any
    function new(bit [31:0] dst_addr, int dst_len, bit [31:0] src_addr, int src_len, int proto,
                 int sport_low, int sport_high, int dport_low, int dport_high, int action, int counter);
      this.dst_addr = prefix_mask(dst_addr, dst_len);
      this.dst_len = dst_len;
      this.src_addr = prefix_mask(src_addr, src_len);
      this.src_len = src_len;
      this.proto_any = proto < 0;
      this.proto = proto_any ? 8'd0 : proto[7:0];
      this.sport_any = sport_low < 0;
      this.sport_low = sport_any ? 16'd0 : sport_low[15:0];
      this.sport_high = sport_any ? 16'd0 : sport_high[15:0];
      this.dport_any = dport_low < 0;
      this.dport_low = dport_any ? 16'd0 : dport_low[15:0];
      this.dport_high = dport_any ? 16'd0 : dport_high[15:0];
      this.action = action[15:0];
      this.counter = counter[8:0];
    endfunction

    function bit covers_key(bit [31:0] dst, bit [31:0] src, bit [15:0] sport, bit [15:0] dport, bit [7:0] protocol);
      if (!prefix_covers(dst_addr, dst_len, dst))
        return 0;
      if (!prefix_covers(src_addr, src_len, src))
        return 0;
      if (!proto_any && proto != protocol)
        return 0;
      if (!sport_any && (sport < sport_low || sport > sport_high))
        return 0;
      if (!dport_any && (dport < dport_low || dport > dport_high))
        return 0;
      return 1;
    endfunction
  endclass

  // first matching rule by list order, the classifier that the tables must reproduce
  function automatic pcl_outcome_t classify(pcl_rule rules[$], bit [15:0] default_action, bit [103:0] key);
    pcl_outcome_t outcome;
    outcome.hit = 0;
    outcome.counter = 0;
    outcome.action = default_action;
    outcome.unknown = 0;
    foreach (rules[i]) begin
      if (rules[i].covers_key(key[71:40], key[103:72], key[39:24], key[23:8], key[7:0])) begin
        outcome.hit = 1;
        outcome.counter = rules[i].counter;
        outcome.action = rules[i].action;
        return outcome;
      end
    end
    return outcome;
  endfunction

  function automatic pcl_rule make_rule(bit [31:0] dst_addr, int dst_len, bit [31:0] src_addr, int src_len, int proto,
                                        int sport_low, int sport_high, int dport_low, int dport_high, int action,
                                        int counter);
    pcl_rule rule;
    rule = new(dst_addr, dst_len, src_addr, src_len, proto, sport_low, sport_high, dport_low, dport_high, action,
               counter);
    return rule;
  endfunction

  // tables of one database, built from its rule list
  class pcl_table;
    int range_count;
    pcl_rule rules[$];
    bit [15:0] default_action;
    bit enable;
    string error;

    bit [63:0] node[4][256];
    bit node_used[4][256];
    bit [63:0] rule_word[512];
    bit group_used[128];
    bit [15:0] range_low[64];
    bit [15:0] range_high[64];
    bit range_select[64];
    bit range_used[64];

    // previous image, kept intact until the new root is written
    bit avoid_node[4][256];
    bit avoid_group[128];
    bit avoid_range[64];
    pcl_table previous;

    int root_address[string];
    bit [63:0] root_word[string];
    int group_number[string];

    function new(int range_count);
      this.range_count = range_count;
      enable = 1;
      default_action = 0;
      error = "";
    endfunction

    function int allocate_nodes(int bank, int count);
      for (int base = 0; base + count <= 256; base++) begin
        bit free;
        free = 1;
        for (int i = 0; i < count; i++)
          if (node_used[bank][base + i] || avoid_node[bank][base + i])
            free = 0;
        if (free) begin
          for (int i = 0; i < count; i++)
            node_used[bank][base + i] = 1;
          return base;
        end
      end
      if (error == "")
        error = $sformatf("bank %0d has no room for %0d nodes", bank, count);
      return 0;
    endfunction

    function int allocate_groups(int count);
      for (int base = 0; base + count <= 128; base++) begin
        bit free;
        free = 1;
        for (int i = 0; i < count; i++)
          if (group_used[base + i] || avoid_group[base + i])
            free = 0;
        if (free) begin
          for (int i = 0; i < count; i++)
            group_used[base + i] = 1;
          return base;
        end
      end
      if (error == "")
        error = $sformatf("no room for %0d rule groups", count);
      return 0;
    endfunction

    // allocate comparators from the top index down, reusing an identical one
    function int range_id(bit select, bit [15:0] low, bit [15:0] high);
      for (int i = range_count - 1; i >= 0; i--)
        if (range_used[i] && range_select[i] == select && range_low[i] == low && range_high[i] == high)
          return i;
      if (previous != null)
        for (int i = range_count - 1; i >= 0; i--)
          if (previous.range_used[i] && previous.range_select[i] == select && previous.range_low[i] == low &&
              previous.range_high[i] == high) begin
            range_used[i] = 1;
            range_select[i] = select;
            range_low[i] = low;
            range_high[i] = high;
            return i;
          end
      for (int i = range_count - 1; i >= 0; i--)
        if (!range_used[i] && !avoid_range[i]) begin
          range_used[i] = 1;
          range_select[i] = select;
          range_low[i] = low;
          range_high[i] = high;
          return i;
        end
      if (error == "")
        error = "out of range comparators";
      return 0;
    endfunction

    function bit [63:0] encode_rule(pcl_rule rule);
      bit [63:0] word;
      word = 0;
      word[0] = 1;
      word[8:1] = rule.proto;
      word[9] = rule.proto_any;
      word[16] = rule.sport_any;
      if (!rule.sport_any)
        word[15:10] = 6'(range_id(1'b0, rule.sport_low, rule.sport_high));
      word[23] = rule.dport_any;
      if (!rule.dport_any)
        word[22:17] = 6'(range_id(1'b1, rule.dport_low, rule.dport_high));
      word[39:24] = rule.action;
      word[48:40] = rule.counter;
      return word;
    endfunction

    // fill a group with every rule that covers both prefixes, in priority order
    function void fill_group(int group, bit [31:0] dst, int dst_len, bit [31:0] src, int src_len);
      int count;
      count = 0;
      for (int i = 0; i < 4; i++)
        rule_word[4*group + i] = 0;
      foreach (rules[i]) begin
        if (rules[i].dst_len <= dst_len && prefix_covers(rules[i].dst_addr, rules[i].dst_len, dst) &&
            rules[i].src_len <= src_len && prefix_covers(rules[i].src_addr, rules[i].src_len, src)) begin
          if (count == 4) begin
            if (error == "")
              error = $sformatf("group of %h/%0d from %h/%0d needs more than four rules", dst, dst_len, src, src_len);
            return;
          end
          rule_word[4*group + count] = encode_rule(rules[i]);
          count++;
        end
      end
    endfunction

    function int group_of(bit [31:0] dst, int dst_len, bit [31:0] src, int src_len);
      string key;
      key = $sformatf("%h/%0d %h/%0d", dst, dst_len, src, src_len);
      if (!group_number.exists(key)) begin
        group_number[key] = allocate_groups(1);
        fill_group(group_number[key], dst, dst_len, src, src_len);
      end
      return group_number[key];
    endfunction

    function bit [63:0] source_root(bit [31:0] dst, int dst_len);
      string key;
      key = $sformatf("%h/%0d", dst, dst_len);
      if (!root_word.exists(key))
        root_word[key] = build_node(1, dst, dst_len, 0, 0);
      return root_word[key];
    endfunction

    function int root_of(bit [31:0] dst, int dst_len);
      string key;
      bit [63:0] word;
      key = $sformatf("%h/%0d", dst, dst_len);
      if (!root_address.exists(key)) begin
        word = source_root(dst, dst_len);
        root_address[key] = allocate_nodes(2, 1);
        node[2][root_address[key]] = word;
      end
      return root_address[key];
    endfunction

    // prefix candidates of one trie: destinations, or the sources under one destination
    function bit candidate(bit is_source, bit [31:0] dst, int dst_len, int index, output bit [31:0] address,
                           output int length);
      if (!is_source) begin
        address = rules[index].dst_addr;
        length = rules[index].dst_len;
        return 1;
      end
      address = rules[index].src_addr;
      length = rules[index].src_len;
      return rules[index].dst_len <= dst_len && prefix_covers(rules[index].dst_addr, rules[index].dst_len, dst);
    endfunction

    // node of level 0 to 7 for the 4*level leading bits of prefix; allocates its children
    function bit [63:0] build_node(bit is_source, bit [31:0] dst, int dst_len, int level, bit [31:0] prefix);
      bit [63:0] word;
      bit [15:0] bitmap;
      bit [31:0] best_address;
      int best_length;
      int count;
      int base;
      int rank;
      int bank;
      bit [31:0] address;
      int length;

      word = 0;
      bitmap = 0;

      // mark the longest prefix expanded to this level
      best_length = -1;
      best_address = 0;
      foreach (rules[i]) begin
        if (candidate(is_source, dst, dst_len, i, address, length)) begin
          if (((level == 0 && length == 0) || (level > 0 && length > 4*level - 4 && length <= 4*level)) &&
              prefix_covers(address, length, prefix) && length > best_length) begin
            best_length = length;
            best_address = address;
          end
        end
      end
      if (best_length >= 0) begin
        word[44] = 1;
        if (is_source)
          word[52:45] = 8'(group_of(dst, dst_len, best_address, best_length));
        else
          word[52:45] = 8'(root_of(best_address, best_length));
      end

      // set a child bit wherever a longer prefix continues
      for (int n = 0; n < 16; n++) begin
        bit [31:0] child;
        child = prefix | (32'(n) << (28 - 4*level));
        foreach (rules[i]) begin
          if (candidate(is_source, dst, dst_len, i, address, length) && length > 4*level) begin
            int depth;
            depth = length < 4*level + 4 ? length : 4*level + 4;
            if (level == 7 || prefix_mask(address, depth) == prefix_mask(child, depth))
              if (level < 7 || prefix_covers(address, length, child))
                bitmap[n] = 1;
          end
        end
      end
      count = $countones(bitmap);
      base = 0;
      bank = (is_source ? 2 : 0) + (level + 1) / 4;

      if (count > 0) begin
        if (level < 7)
          base = allocate_nodes(bank, count);
        else if (is_source)
          base = allocate_groups(count);
        else
          base = allocate_nodes(2, count);
      end

      // fill children in bit order, so that base plus rank finds them
      rank = 0;
      for (int n = 0; n < 16; n++) begin
        bit [31:0] child;
        if (!bitmap[n])
          continue;
        child = prefix | (32'(n) << (28 - 4*level));
        if (level < 7) begin
          node[bank][base + rank] = build_node(is_source, dst, dst_len, level + 1, child);
        end else begin
          best_length = -1;
          foreach (rules[i])
            if (candidate(is_source, dst, dst_len, i, address, length) && length > 28 &&
                prefix_covers(address, length, child) && length > best_length) begin
              best_length = length;
              best_address = address;
            end
          if (is_source)
            fill_group(base + rank, dst, dst_len, best_address, best_length);
          else
            node[2][base + rank] = source_root(best_address, best_length);
        end
        rank++;
      end

      word[27:20] = 8'(base);
      word[43:28] = bitmap;
      return word;
    endfunction

    // build the tables; a previous table of the same engine stays readable until the root switches
    function bit build(pcl_rule rule_list[$], bit [15:0] default_action, pcl_table previous = null);
      this.rules = rule_list;
      this.default_action = default_action;
      this.previous = previous;
      error = "";
      if (previous != null) begin
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 256; w++)
            avoid_node[b][w] = previous.node_used[b][w];
        for (int g = 0; g < 128; g++)
          avoid_group[g] = previous.group_used[g];
        for (int i = 0; i < 64; i++)
          avoid_range[i] = previous.range_used[i];
      end
      avoid_node[0][0] = 0;
      node_used[0][0] = 1;
      node[0][0] = build_node(0, 0, 0, 0, 0);
      return error == "";
    endfunction

    // configuration writes that load the tables, linking root last
    function void writes(int engine, ref pcl_access_t list[$], input bit with_control = 1);
      pcl_access_t access;
      for (int i = range_count - 1; i >= 0; i--)
        if (range_used[i]) begin
          access.address = config_address(engine, UNIT_RANGE, i);
          access.data = {31'h0, range_select[i], range_high[i], range_low[i]};
          list.push_back(access);
        end
      for (int g = 0; g < 128; g++)
        if (group_used[g])
          for (int i = 0; i < 4; i++) begin
            access.address = config_address(engine, UNIT_RULE, 4*g + i);
            access.data = rule_word[4*g + i];
            list.push_back(access);
          end
      for (int b = 3; b >= 0; b--)
        for (int w = 0; w < 256; w++)
          if (node_used[b][w] && !(b == 0 && w == 0)) begin
            access.address = config_address(engine, b, w);
            access.data = node[b][w];
            list.push_back(access);
          end
      access.address = config_address(engine, 0, 0);
      access.data = node[0][0];
      list.push_back(access);
      if (with_control) begin
        access.address = config_address(engine, UNIT_CONTROL, 0);
        access.data = {47'h0, enable, default_action};
        list.push_back(access);
      end
    endfunction

    function int word_count();
      int count;
      count = 0;
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 256; w++)
          count += node_used[b][w];
      return count;
    endfunction
  endclass

  // one engine's registers and tables as configuration sees them
  class pcl_engine_model;
    int range_count;
    bit [63:0] node[4][256];
    bit node_known[4][256];
    bit [63:0] rule[512];
    bit rule_known[512];
    bit [15:0] range_low[64];
    bit [15:0] range_high[64];
    bit range_select[64];
    bit enable;
    bit [15:0] default_action;

    // rule word that the last lookup matched, or -1
    int matched_word;

    function new(int range_count);
      this.range_count = range_count;
      reset_registers();
    endfunction

    function void reset_registers();
      for (int i = 0; i < 64; i++) begin
        range_low[i] = 16'hFFFF;
        range_high[i] = 16'h0000;
        range_select[i] = 0;
      end
      enable = 0;
      default_action = 0;
    endfunction

    function void write(int unit, int index, bit [63:0] data);
      if (unit < 4) begin
        node[unit][index & 255] = data;
        node_known[unit][index & 255] = 1;
      end else if (unit == UNIT_RULE) begin
        rule[index & 511] = data;
        rule_known[index & 511] = 1;
      end else if (unit == UNIT_RANGE) begin
        if ((index & 63) < range_count) begin
          range_low[index & 63] = data[15:0];
          range_high[index & 63] = data[31:16];
          range_select[index & 63] = data[32];
        end
      end else if (unit == UNIT_CONTROL) begin
        default_action = data[15:0];
        enable = data[16];
      end
    endfunction

    function bit [63:0] read(int unit, int index, output bit known);
      known = 1;
      if (unit < 4) begin
        known = node_known[unit][index & 255];
        return node[unit][index & 255];
      end
      if (unit == UNIT_RULE) begin
        known = rule_known[index & 511];
        return rule[index & 511];
      end
      if (unit == UNIT_RANGE) begin
        if ((index & 63) >= range_count)
          return 0;
        return {31'h0, range_select[index & 63], range_high[index & 63], range_low[index & 63]};
      end
      if (unit == UNIT_CONTROL)
        return {47'h0, enable, default_action};
      return 0;
    endfunction

    function bit range_match(int id, bit [15:0] sport, bit [15:0] dport);
      bit [15:0] port;
      if (id >= range_count)
        return 0;
      port = range_select[id] ? dport : sport;
      return port >= range_low[id] && port <= range_high[id];
    endfunction

    // one trie of eight levels from first_bank; keeps the deepest mark
    function void walk(bit [31:0] bits, int first_bank, bit [7:0] start, inout bit found, inout bit [7:0] pointer,
                       inout bit unknown);
      bit [7:0] address;
      address = start;
      for (int level = 0; level < 8; level++) begin
        int bank;
        bit [63:0] word;
        bit [3:0] nibble;
        bit [15:0] bitmap;
        bank = first_bank + level / 4;
        if (!node_known[bank][address]) begin
          unknown = 1;
          return;
        end
        word = node[bank][address];
        if (word[44]) begin
          pointer = word[52:45];
          found = 1;
        end
        nibble = bits[31 - 4*level -: 4];
        bitmap = word[43:28];
        if (!bitmap[nibble])
          return;
        address = word[27:20] + 8'($countones(bitmap & ((16'h1 << nibble) - 16'h1)));
        if (level == 7) begin
          pointer = address;
          found = 1;
        end
      end
    endfunction

    function pcl_outcome_t lookup(bit [103:0] key);
      pcl_outcome_t outcome;
      bit found;
      bit [7:0] dst_pointer;
      bit [7:0] src_pointer;
      bit unknown;
      bit [6:0] group;

      outcome.hit = 0;
      outcome.counter = 0;
      outcome.action = default_action;
      outcome.unknown = 0;
      matched_word = -1;
      if (!enable)
        return outcome;

      // destination trie, then the source trie under its deepest mark
      found = 0;
      unknown = 0;
      dst_pointer = 0;
      walk(key[71:40], 0, 8'd0, found, dst_pointer, unknown);
      if (unknown || !found) begin
        outcome.unknown = unknown;
        return outcome;
      end
      found = 0;
      src_pointer = 0;
      walk(key[103:72], 2, dst_pointer, found, src_pointer, unknown);
      if (unknown || !found) begin
        outcome.unknown = unknown;
        return outcome;
      end

      // first matching rule of the group
      group = src_pointer[6:0];
      for (int i = 0; i < 4; i++) begin
        bit [63:0] word;
        int address;
        address = 4*group + i;
        if (!rule_known[address]) begin
          outcome.unknown = 1;
          return outcome;
        end
        word = rule[address];
        if (word[0] && (word[9] || word[8:1] == key[7:0]) &&
            (word[16] || range_match(word[15:10], key[39:24], key[23:8])) &&
            (word[23] || range_match(word[22:17], key[39:24], key[23:8]))) begin
          outcome.hit = 1;
          outcome.counter = word[48:40];
          outcome.action = word[39:24];
          matched_word = address;
          return outcome;
        end
      end
      return outcome;
    endfunction
  endclass

  // one accepted header and what its result may be
  class pcl_packet;
    int cycle;
    bit [1:0] kind;
    bit [7:0] tag;
    bit optional;
    bit maybe_zero;
    bit effects_lost;
    pcl_outcome_t outcome[4];
    pcl_outcome_t alternative[4];
    bit has_alternative[4];
    int delay;
    bit delay_known;
    bit [63:0] data;
    bit data_known;
    bit [63:0] data_alternative;
    bit has_data_alternative;
    bit is_write;
    bit [3:0] target;
    bit [3:0] unit;
    int index;
    bit counter_access;
    int counter_db;
    int counter_index;
  endclass

  // the whole block at its ports
  class pcl_model;
    int range_count;
    pcl_engine_model engine[4];
    bit [6:0] byte_select[4][13];
    bit [31:0] counter[4][512];
    bit counter_known[4][512];
    bit [15:0] drop_count;
    bit ring_error;

    pcl_packet queue[$];
    int last_accept;
    int optional_cycle;

    // last slot of the issue rule, in two histories while a header in the free cycle may or may not have been taken
    int last_slot;
    int other_slot;

    // packet whose returning ring message the bench corrupts, and an error that a clear in the order-free window
    // may or may not have removed
    bit ring_fault_pending;
    int ring_fault_cycle;
    bit ring_error_free;
    bit powered;
    bit pin_low;
    int reset_fall;
    int reset_rise;

    // Cycles from the pin to the top's and the engines' reset. In test mode the pin acts at once, in the cycle
    // that drives it, and the bench sees the top's outputs change from the next check on.
    int top_assert_delay;
    int top_release_delay;
    int engine_assert_delay;
    int accept_from;
    int check_from;

    // last table write, for the order-free window
    bit table_write_valid;
    int table_write_cycle;
    int table_write_engine;
    int table_write_unit;
    int table_write_index;
    bit [63:0] table_write_old;
    bit table_write_old_known;

    int bench_errors;
    int accepted;
    int dropped_spacing;
    int dropped_silent;
    int either_taken_new;
    int either_taken_old;
    int status_free_reads;
    int status_exact_errors;
    int lookups_checked;
    int hits_seen;

    function new(int range_count);
      this.range_count = range_count;
      for (int k = 0; k < 4; k++)
        engine[k] = new(range_count);
      reset_registers();
      status_free_reads = 0;
      status_exact_errors = 0;
      powered = 0;
      pin_low = 0;
      reset_fall = -1000;
      reset_rise = -1000;
      top_assert_delay = 2;
      top_release_delay = 2;
      engine_assert_delay = 3;
      accept_from = -1000;
      check_from = 1 << 30;
      last_accept = -1000;
      optional_cycle = -1000;
      bench_errors = 0;
    endfunction

    function void bench_error(string message);
      bench_errors++;
      $display("model: testbench fault: %s", message);
    endfunction

    function void reset_registers();
      for (int k = 0; k < 4; k++) begin
        engine[k].reset_registers();
        for (int j = 0; j < 4; j++)
          byte_select[k][j] = 7'(12 + j);
        for (int j = 0; j < 4; j++)
          byte_select[k][4 + j] = 7'(16 + j);
        byte_select[k][8] = 7'd20;
        byte_select[k][9] = 7'd21;
        byte_select[k][10] = 7'd22;
        byte_select[k][11] = 7'd23;
        byte_select[k][12] = 7'd9;
      end
      drop_count = 0;
      ring_error = 0;
      ring_error_free = 0;
      ring_fault_pending = 0;
      table_write_valid = 0;
      last_accept = -1000;
      last_slot = -1000;
      other_slot = -1000;
    endfunction

    // the bench corrupts the returning message of the packet on the port in this cycle
    function void ring_fault(int cycle);
      ring_fault_pending = 1;
      ring_fault_cycle = cycle;
    endfunction

    // issue delay of a slot after the last one
    function int slot_delay(int cycle, int previous);
      int gap;
      gap = cycle + 3 - previous;
      return (gap % 2 == 0 && gap < 8) ? 1 : 0;
    endfunction

    // cycle in which a table write executes, with E = P+4+d, or -1 for a register, which a reset clears anyway
    function int write_cycle(pcl_packet packet, int delay);
      int start;
      start = packet.cycle + 4 + delay;
      if (packet.unit < 4)
        return start + 8*packet.unit + 6;
      if (packet.unit == UNIT_RULE)
        return start + 38;
      return -1;
    endfunction

    function bit [103:0] compose_key(int database, bit [319:0] window);
      bit [103:0] key;
      for (int j = 0; j < 13; j++) begin
        bit [6:0] select;
        bit [7:0] value;
        select = byte_select[database][j];
        value = 0;
        if (!select[6] && select[5:0] < 40)
          value = window[8*select[5:0] +: 8];
        key[103 - 8*j -: 8] = value;
      end
      return key;
    endfunction

    // Mark what an unfinished packet may have left half done. The engines take the reset from the pin in cycle
    // R at R+3 (R in test mode), so a table write executed in that cycle or earlier is complete. Counters are
    // written by LATENCY-1 cycles after the header.
    function void lose_effects(pcl_packet packet, int reset_cycle);
      packet.effects_lost = 1;
      if (packet.is_write && packet.target < 4 && packet.unit <= UNIT_RULE &&
          reset_cycle + engine_assert_delay >= write_cycle(packet, packet.delay_known ? packet.delay : 1))
        return;
      if (reset_cycle - packet.cycle >= LATENCY - 1) begin
        packet.effects_lost = 0;
        return;
      end
      if (packet.kind == 0) begin
        for (int k = 0; k < 4; k++) begin
          if (packet.outcome[k].hit)
            counter_known[k][packet.outcome[k].counter] = 0;
          if (packet.has_alternative[k] && packet.alternative[k].hit)
            counter_known[k][packet.alternative[k].counter] = 0;
        end
      end else if (packet.is_write) begin
        if (packet.target < 4 && packet.unit < 4)
          engine[packet.target].node_known[packet.unit][packet.index & 255] = 0;
        else if (packet.target < 4 && packet.unit == UNIT_RULE)
          engine[packet.target].rule_known[packet.index & 511] = 0;
        else if (packet.counter_access)
          counter_known[packet.counter_db][packet.counter_index] = 0;
      end
    endfunction

    // reset pin as driven during this cycle
    function void clock(int cycle, bit rst_n, bit test_mode = 0);
      if (!rst_n && !pin_low) begin
        pin_low = 1;
        reset_fall = cycle;
        top_assert_delay = test_mode ? 1 : 2;
        engine_assert_delay = test_mode ? 0 : 3;
        if (!powered)
          check_from = cycle + 3;
        powered = 1;
        for (int i = queue.size() - 1; i >= 0; i--) begin
          int due;
          due = queue[i].cycle + LATENCY;
          lose_effects(queue[i], cycle);
          if (due > cycle + top_assert_delay)
            queue.delete(i);
          else if (due == cycle + top_assert_delay)
            queue[i].maybe_zero = 1;
        end
        reset_registers();
      end
      if (rst_n && pin_low) begin
        pin_low = 0;
        reset_rise = cycle;
        top_release_delay = test_mode ? 0 : 2;
        accept_from = cycle + top_release_delay + 4;
      end
    endfunction

    // whether pt_out is zero, may be zero, or carries pt_in of two cycles before
    function int pass_through_state(int cycle);
      if (cycle < check_from)
        return -1;
      if (cycle >= reset_fall + top_assert_delay && (pin_low || cycle <= reset_rise + top_release_delay + 1))
        return 0;
      return 1;
    endfunction

    function void table_write_record(int cycle, int target, int unit, int index);
      bit known;
      table_write_valid = 1;
      table_write_cycle = cycle;
      table_write_engine = target;
      table_write_unit = unit;
      table_write_index = index;
      table_write_old = engine[target].read(unit, index, known);
      table_write_old_known = known;
      if (unit == UNIT_CONTROL) begin
        table_write_old = {47'h0, engine[target].enable, 16'h0};
        table_write_old_known = 1;
      end
    endfunction

    // outcome with the last table write undone, for a lookup 4 to 7 cycles after it
    function pcl_outcome_t lookup_before_write(bit [103:0] key);
      pcl_engine_model e;
      bit [63:0] saved;
      bit saved_known;
      bit saved_enable;
      pcl_outcome_t outcome;
      e = engine[table_write_engine];
      if (table_write_unit == UNIT_CONTROL) begin
        saved_enable = e.enable;
        e.enable = table_write_old[16];
        outcome = e.lookup(key);
        e.enable = saved_enable;
      end else if (table_write_unit < 4) begin
        saved = e.node[table_write_unit][table_write_index & 255];
        saved_known = e.node_known[table_write_unit][table_write_index & 255];
        e.node[table_write_unit][table_write_index & 255] = table_write_old;
        e.node_known[table_write_unit][table_write_index & 255] = table_write_old_known;
        outcome = e.lookup(key);
        e.node[table_write_unit][table_write_index & 255] = saved;
        e.node_known[table_write_unit][table_write_index & 255] = saved_known;
      end else begin
        saved = e.rule[table_write_index & 511];
        saved_known = e.rule_known[table_write_index & 511];
        e.rule[table_write_index & 511] = table_write_old;
        e.rule_known[table_write_index & 511] = table_write_old_known;
        outcome = e.lookup(key);
        e.rule[table_write_index & 511] = saved;
        e.rule_known[table_write_index & 511] = saved_known;
      end
      return outcome;
    endfunction

    // A status access meets the ring check of a packet 4 to 7 cycles before it in either order, and sees its
    // error from 8 cycles on.
    function void status_access(pcl_packet packet);
      int distance;
      bit free;
      distance = packet.cycle - ring_fault_cycle;
      free = ring_fault_pending && distance >= 4 && distance <= 7;
      if (ring_fault_pending && distance >= 8) begin
        ring_error = 1;
        ring_error_free = 0;
        ring_fault_pending = 0;
      end
      if (packet.is_write) begin
        drop_count = 0;
        ring_error = 0;
        ring_error_free = free;
        if (free)
          ring_fault_pending = 0;
        return;
      end
      packet.data = {47'h0, ring_error, drop_count};
      if (free || ring_error_free) begin
        packet.data_alternative = packet.data ^ 64'h1_0000;
        packet.has_data_alternative = 1;
      end
    endfunction

    // decode and apply one configuration packet at its header
    function void configure(pcl_packet packet, bit [319:0] window);
      bit [31:0] address;
      bit [63:0] data;
      bit [10:0] index;
      bit known;

      address = window[95:64];
      data = window[63:0];
      index = address[10:0];
      packet.target = address[31:28];
      packet.unit = address[27:24];
      packet.index = index;
      packet.is_write = packet.kind == 1;
      packet.data = 0;
      packet.data_known = 1;

      if (packet.kind == 3)
        return;

      if (packet.target < 4) begin
        if (packet.unit > UNIT_CONTROL)
          return;
        if (packet.is_write) begin
          if (packet.unit <= UNIT_RULE || packet.unit == UNIT_CONTROL)
            table_write_record(packet.cycle, packet.target, packet.unit, index);
          engine[packet.target].write(packet.unit, index, data);
        end else begin
          packet.data = engine[packet.target].read(packet.unit, index, known);
          packet.data_known = known;
        end
      end else if (packet.target == TARGET_TOP) begin
        if (packet.unit == UNIT_BYTE_SELECT) begin
          if (index[3:0] < 13) begin
            if (packet.is_write)
              byte_select[index[5:4]][index[3:0]] = data[6:0];
            else
              packet.data = {57'h0, byte_select[index[5:4]][index[3:0]]};
          end
        end else if (packet.unit == UNIT_COUNTER) begin
          packet.counter_access = 1;
          packet.counter_db = index[10:9];
          packet.counter_index = index[8:0];
        end else if (packet.unit == UNIT_STATUS && index == 0) begin
          status_access(packet);
        end
      end
    endfunction

    // The synchronizer can take the release one edge late, so the first cycle after the hold-off is free. In
    // test mode the pin acts directly.
    function bit free_cycle(int cycle);
      return cycle == accept_from && top_release_delay != 0;
    endfunction

    // header on the port during this cycle; returns 1 when it is accepted
    function bit header(int cycle, bit [1:0] kind, bit [7:0] tag, bit [319:0] window);
      pcl_packet packet;
      bit [103:0] key;
      int delay;
      int other_delay;

      if (!powered || pin_low || cycle < accept_from) begin
        dropped_silent++;
        return 0;
      end
      if (cycle - optional_cycle <= 3)
        bench_error($sformatf("header at %0d follows the free cycle %0d", cycle, optional_cycle));
      if (cycle - last_accept <= 3) begin
        if (drop_count != 16'hFFFF)
          drop_count++;
        dropped_spacing++;
        return 0;
      end

      packet = new();
      packet.cycle = cycle;
      packet.kind = kind;
      packet.tag = tag;

      // issue delay in both histories; a header in the free cycle takes a slot only in the first
      delay = slot_delay(cycle, last_slot);
      other_delay = slot_delay(cycle, other_slot);
      packet.delay = delay;
      packet.delay_known = delay == other_delay;
      if (!free_cycle(cycle))
        other_slot = cycle + 3 + other_delay;
      last_slot = cycle + 3 + delay;

      if (free_cycle(cycle)) begin
        packet.optional = 1;
        optional_cycle = cycle;
        if (kind == 1)
          bench_error("a write in the free cycle after reset");
      end else begin
        last_accept = cycle;
      end
      accepted++;

      if (kind == 0) begin
        for (int k = 0; k < 4; k++) begin
          key = compose_key(k, window);
          packet.outcome[k] = engine[k].lookup(key);
          packet.has_alternative[k] = 0;
          if (table_write_valid && table_write_engine == k && cycle - table_write_cycle >= 4 &&
              cycle - table_write_cycle <= 7) begin
            packet.alternative[k] = lookup_before_write(key);
            packet.has_alternative[k] = packet.alternative[k] != packet.outcome[k];
            if (packet.alternative[k].unknown)
              bench_error($sformatf("lookup at %0d may read an unwritten word of engine %0d", cycle, k));
          end
          if (packet.outcome[k].unknown)
            bench_error($sformatf("lookup at %0d reads an unwritten word of engine %0d", cycle, k));
        end
      end else begin
        configure(packet, window);
      end
      queue.push_back(packet);
      return 1;
    endfunction

    // compare the result port during this cycle; returns an empty string when it agrees
    function string check(int cycle, bit res_valid, bit [1:0] res_type, bit [7:0] res_tag, bit [63:0] res_action);
      pcl_packet packet;
      bit [63:0] expected;
      bit zero;

      if (cycle < check_from)
        return "";
      zero = !res_valid && res_type == 0 && res_tag == 0 && res_action == 0;
      while (queue.size() > 0 && queue[0].cycle + LATENCY < cycle) begin
        bench_error($sformatf("result of header %0d was never compared", queue[0].cycle));
        void'(queue.pop_front());
      end
      if (queue.size() == 0 || queue[0].cycle + LATENCY != cycle) begin
        if (!zero)
          return $sformatf("no result expected, seen valid %0d type %0d tag %h data %h", res_valid, res_type,
                           res_tag, res_action);
        return "";
      end

      packet = queue.pop_front();
      if ((packet.optional || packet.maybe_zero) && zero)
        return "";
      if (!res_valid || res_type != packet.kind || res_tag != packet.tag)
        return $sformatf("header %0d: expected valid 1 type %0d tag %h, seen valid %0d type %0d tag %h", packet.cycle,
                         packet.kind, packet.tag, res_valid, res_type, res_tag);

      // lookup: each engine's action, either side of an order-free write
      if (packet.kind == 0) begin
        string message;
        message = "";
        lookups_checked++;
        for (int k = 0; k < 4; k++) begin
          pcl_outcome_t taken;
          bit [15:0] seen;
          seen = res_action[16*k +: 16];
          taken = packet.outcome[k];
          if (packet.has_alternative[k]) begin
            if (seen == packet.outcome[k].action && seen == packet.alternative[k].action) begin
              if (packet.outcome[k].hit)
                counter_known[k][packet.outcome[k].counter] = 0;
              if (packet.alternative[k].hit)
                counter_known[k][packet.alternative[k].counter] = 0;
              continue;
            end
            if (seen == packet.alternative[k].action) begin
              taken = packet.alternative[k];
              either_taken_old++;
            end else if (seen == packet.outcome[k].action) begin
              either_taken_new++;
            end
          end
          if (seen != taken.action) begin
            message = {message, $sformatf(" engine %0d action %h expected %h%s", k, seen, taken.action,
                       packet.has_alternative[k] ? $sformatf(" or %h", packet.alternative[k].action) : "")};
            continue;
          end
          if (taken.hit && !packet.effects_lost) begin
            hits_seen++;
            if (counter[k][taken.counter] != 32'hFFFF_FFFF)
              counter[k][taken.counter]++;
          end
        end
        if (message != "")
          return $sformatf("lookup %0d tag %h:%s", packet.cycle, packet.tag, message);
        return "";
      end

      // configuration: counters are read and cleared in result order
      expected = packet.data;
      if (packet.counter_access) begin
        expected = {32'h0, counter[packet.counter_db][packet.counter_index]};
        packet.data_known = counter_known[packet.counter_db][packet.counter_index];
        if (packet.is_write) begin
          counter[packet.counter_db][packet.counter_index] = 0;
          counter_known[packet.counter_db][packet.counter_index] = !packet.effects_lost;
        end
      end
      if (packet.has_data_alternative && res_action == packet.data_alternative) begin
        status_free_reads++;
        return "";
      end
      if (packet.data_known && res_action != expected)
        return $sformatf("configuration %0d type %0d address %h_%h_%h: data %h expected %h%s", packet.cycle,
                         packet.kind, packet.target, packet.unit, 11'(packet.index), res_action, expected,
                         packet.has_data_alternative ? $sformatf(" or %h", packet.data_alternative) : "");
      if (packet.unit == UNIT_STATUS && packet.target == TARGET_TOP && !packet.is_write && res_action[16])
        status_exact_errors++;
      return "";
    endfunction

    // whether the result data during this cycle is an unwritten word, which a four-state simulator shows as X
    function bit data_unknown(int cycle);
      if (queue.size() == 0 || queue[0].cycle + LATENCY != cycle || queue[0].kind == 0)
        return 0;
      if (queue[0].counter_access)
        return !counter_known[queue[0].counter_db][queue[0].counter_index];
      return !queue[0].data_known;
    endfunction

    function int pending();
      return queue.size();
    endfunction
  endclass

endpackage

// Databases of the testbench

function automatic void prefix_rules(ref pcl_rule rules[$]);
`include "prefix_rules.svh"
endfunction

function automatic void any_rules(ref pcl_rule rules[$]);
`include "any_rules.svh"
endfunction

function automatic void pruning_rules(ref pcl_rule rules[$]);
`include "pruning_rules.svh"
endfunction

function automatic void range_rules(ref pcl_rule rules[$]);
`include "range_rules.svh"
endfunction

function automatic void overfull_rules(ref pcl_rule rules[$]);
`include "overfull_rules.svh"
endfunction

// rule list of engine k in the directed tests
function automatic void database_rules(int engine, ref pcl_rule rules[$]);
  rules.delete();
  case (engine)
    0: prefix_rules(rules);
    1: any_rules(rules);
    2: pruning_rules(rules);
    default: range_rules(rules);
  endcase
endfunction

// random rules around a few networks, so that prefixes nest and overlap
function automatic void random_rules(int count, int counter_base, ref pcl_rule rules[$]);
  bit [31:0] networks[6] = '{32'h0A00_0000, 32'hC0A8_0000, 32'hAC10_0000, 32'h0102_0304, 32'h6440_0000,
                             32'h0000_0000};
  rules.delete();
  for (int i = 0; i < count; i++) begin
    bit [31:0] dst;
    bit [31:0] src;
    int dst_len;
    int src_len;
    int proto;
    int sport_low;
    int sport_high;
    int dport_low;
    int dport_high;
    int shift;
    dst_len = random.below(4) == 0 ? 32 : random.below(33);
    src_len = random.below(3) == 0 ? 0 : random.below(33);
    dst = networks[random.below(6)];
    shift = 4 + random.below(28);
    dst ^= random.word() >> shift;
    src = networks[random.below(6)];
    shift = 4 + random.below(28);
    src ^= random.word() >> shift;
    proto = random.below(3) == 0 ? -1 : (random.below(2) ? 6 : 17);
    sport_low = -1;
    sport_high = -1;
    dport_low = -1;
    dport_high = -1;
    if (random.below(3) == 0) begin
      sport_low = random.below(4000);
      sport_high = sport_low + random.below(2000);
    end
    if (random.below(3) == 0) begin
      dport_low = random.below(4000);
      dport_high = dport_low + random.below(2000);
    end
    rules.push_back(make_rule(dst, dst_len, src, src_len, proto, sport_low, sport_high, dport_low, dport_high,
                              16'(random.word()) | 16'h0001, counter_base + i));
  end
endfunction

// a random database that fits, fewer rules on each retry
function automatic pcl_table random_database(int count, int counter_base, bit [15:0] default_action,
                                             ref pcl_rule rules[$], input pcl_table previous = null);
  pcl_table image;
  for (int attempt = 0; attempt < 40; attempt++) begin
    random_rules(count - attempt / 4 > 1 ? count - attempt / 4 : 1, counter_base, rules);
    image = new(RANGE_COUNT);
    if (image.build(rules, default_action, previous))
      return image;
  end
  fail("no random database fits");
  return image;
endfunction

// node addresses that a packet visits, -1 past the end of its walk
function automatic void trie_path(pcl_table image, bit [31:0] dst, bit [31:0] src, output int address[16]);
  bit [7:0] next;
  bit found;
  bit [7:0] pointer;
  for (int level = 0; level < 16; level++)
    address[level] = -1;
  found = 0;
  pointer = 0;
  for (int trie = 0; trie < 2; trie++) begin
    bit [31:0] bits;
    bits = trie == 0 ? dst : src;
    next = trie == 0 ? 8'd0 : pointer;
    if (trie == 1 && !found)
      return;
    for (int level = 0; level < 8; level++) begin
      bit [63:0] word;
      bit [15:0] bitmap;
      bit [3:0] nibble;
      address[8*trie + level] = next;
      word = image.node[2*trie + level / 4][next];
      if (word[44]) begin
        found = 1;
        pointer = word[52:45];
      end
      bitmap = word[43:28];
      nibble = bits[31 - 4*level -: 4];
      if (!bitmap[nibble])
        break;
      next = word[27:20] + 8'($countones(bitmap & ((16'h1 << nibble) - 16'h1)));
      if (level == 7) begin
        found = 1;
        pointer = next;
      end
    end
  end
endfunction

// STEWARTIA-PCL packet classifier

module stewartia_pcl
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  // header window
  input  logic hdr_valid,
  input  logic [1:0] hdr_type,
  input  logic [7:0] hdr_tag,
  input  logic [HDR_WIDTH-1:0] hdr_data,

  // results
  output logic res_valid,
  output logic [1:0] res_type,
  output logic [7:0] res_tag,
  output logic [63:0] res_action,

  // descriptor pass-through
  input  logic [PT_WIDTH-1:0] pt_in,
  output logic [PT_WIDTH-1:0] pt_out
);

  // The hit counters take this reset synchronously and every other register
  // asynchronously, so that a reset never cuts a counter write short.
  // verilator lint_off SYNCASYNCNET
  logic rst_sync_n;
  // verilator lint_on SYNCASYNCNET
  logic header_valid;
  logic [1:0] header_type;
  logic [7:0] header_tag;
  logic [HDR_WIDTH-1:0] header_data;
  logic spacing_drop;
  logic select_write;
  logic [1:0] select_database;
  logic [3:0] select_byte;
  logic [6:0] select_wdata;
  logic [6:0] select_rdata;
  logic [ENGINE_COUNT-1:0] database_write;
  logic [ENGINE_COUNT-1:0][6:0] database_rdata;
  logic issue_delay;
  logic compose_first;
  logic compose_second;
  logic compose_lookup;
  logic key_valid;
  logic key_cfg;
  logic [ENGINE_COUNT-1:0][KEY_WIDTH-1:0] key_data;
  logic [16:0] top_rdata;
  logic counter_access;
  logic counter_clear;
  logic [1:0] counter_bank;
  logic [8:0] counter_index;
  logic engine_read;
  logic [1:0] engine_target;
  logic [ENGINE_COUNT:0] ring_valid;
  logic [ENGINE_COUNT:0][RING_WIDTH-1:0] ring_data;
  logic [ENGINE_COUNT-1:0] result_valid;
  logic [ENGINE_COUNT-1:0] result_hit;
  logic [ENGINE_COUNT-1:0][8:0] result_rule;
  logic [ENGINE_COUNT-1:0][63:0] result_data;
  logic [ENGINE_COUNT-1:0] config_read;
  logic config_clear;
  logic [8:0] config_index;
  logic [ENGINE_COUNT-1:0][31:0] count;
  logic unused_scan;

  // The top's own chains are stitched by the layout flow.
  assign scan_out[3:0] = '0;
  assign unused_scan = ^scan_in[3:0];

  pcl_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  pcl_pass_through u_pass_through (
    .clk(clk),
    .rst_n(rst_sync_n),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  pcl_header_input u_header_input (
    .clk(clk),
    .rst_n(rst_sync_n),
    .hdr_valid(hdr_valid),
    .hdr_type(hdr_type),
    .hdr_tag(hdr_tag),
    .hdr_data(hdr_data),
    .header_valid(header_valid),
    .header_type(header_type),
    .header_tag(header_tag),
    .header_data(header_data),
    .spacing_drop(spacing_drop)
  );

  // route byte-select access by database
  for (genvar k = 0; k < ENGINE_COUNT; k++) begin : g_select
    assign database_write[k] = select_write & (select_database == 2'(k));
  end
  assign select_rdata = database_rdata[select_database];

  // Compose the keys of engines 0 and 3 in the west crossbar and of engines
  // 1 and 2 in the east one, each pair in two consecutive cycles. The key pins
  // of a pair face each other across the spine.
  pcl_key_crossbar u_crossbar_west (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .header_data(header_data),
    .compose_first(compose_first),
    .compose_second(compose_second),
    .compose_lookup(compose_lookup),
    .select_write_first(database_write[0]),
    .select_write_second(database_write[3]),
    .select_byte(select_byte),
    .select_wdata(select_wdata),
    .select_rdata_first(database_rdata[0]),
    .select_rdata_second(database_rdata[3]),
    .key_first(key_data[0]),
    .key_second(key_data[3])
  );

  pcl_key_crossbar u_crossbar_east (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .header_data(header_data),
    .compose_first(compose_first),
    .compose_second(compose_second),
    .compose_lookup(compose_lookup),
    .select_write_first(database_write[1]),
    .select_write_second(database_write[2]),
    .select_byte(select_byte),
    .select_wdata(select_wdata),
    .select_rdata_first(database_rdata[1]),
    .select_rdata_second(database_rdata[2]),
    .key_first(key_data[1]),
    .key_second(key_data[2])
  );

  pcl_issue u_issue (
    .clk(clk),
    .rst_n(rst_sync_n),
    .header_valid(header_valid),
    .header_lookup(header_type == TYPE_LOOKUP),
    .issue_delay(issue_delay),
    .compose_first(compose_first),
    .compose_second(compose_second),
    .compose_lookup(compose_lookup),
    .key_valid(key_valid),
    .key_cfg(key_cfg)
  );

  pcl_config_master u_config_master (
    .clk(clk),
    .rst_n(rst_sync_n),
    .header_valid(header_valid),
    .header_type(header_type),
    .request_target(header_data[95:92]),
    .request_unit(header_data[91:88]),
    .request_index(header_data[74:64]),
    .request_data(header_data[63:0]),
    .spacing_drop(spacing_drop),
    .select_write(select_write),
    .select_database(select_database),
    .select_byte(select_byte),
    .select_wdata(select_wdata),
    .select_rdata(select_rdata),
    .top_rdata(top_rdata),
    .counter_access(counter_access),
    .counter_clear(counter_clear),
    .counter_bank(counter_bank),
    .counter_index(counter_index),
    .engine_read(engine_read),
    .engine_target(engine_target),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .ring_in_valid(ring_valid[ENGINE_COUNT]),
    .ring_in_data(ring_data[ENGINE_COUNT])
  );

  // Chain the ring from the top through engines 0 to 3 and back.
  // Every engine registers its own reset and its ports.
  pcl_engine u_engine0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .key_valid(key_valid),
    .key_cfg(key_cfg),
    .key_data(key_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .result_valid(result_valid[0]),
    .result_hit(result_hit[0]),
    .result_rule(result_rule[0]),
    .result_data(result_data[0])
  );

  pcl_engine u_engine1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .key_valid(key_valid),
    .key_cfg(key_cfg),
    .key_data(key_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .result_valid(result_valid[1]),
    .result_hit(result_hit[1]),
    .result_rule(result_rule[1]),
    .result_data(result_data[1])
  );

  pcl_engine u_engine2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .key_valid(key_valid),
    .key_cfg(key_cfg),
    .key_data(key_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .result_valid(result_valid[2]),
    .result_hit(result_hit[2]),
    .result_rule(result_rule[2]),
    .result_data(result_data[2])
  );

  pcl_engine u_engine3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .key_valid(key_valid),
    .key_cfg(key_cfg),
    .key_data(key_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .result_valid(result_valid[3]),
    .result_hit(result_hit[3]),
    .result_rule(result_rule[3]),
    .result_data(result_data[3])
  );

  pcl_merge u_merge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .header_valid(header_valid),
    .header_type(header_type),
    .header_tag(header_tag),
    .issue_delay(issue_delay),
    .top_rdata(top_rdata),
    .counter_access(counter_access),
    .counter_clear(counter_clear),
    .counter_bank(counter_bank),
    .counter_index(counter_index),
    .engine_read(engine_read),
    .engine_target(engine_target),
    .result_data(result_data),
    .config_read(config_read),
    .config_clear(config_clear),
    .config_index(config_index),
    .count(count),
    .res_valid(res_valid),
    .res_type(res_type),
    .res_tag(res_tag),
    .res_action(res_action)
  );

  // count hits of each database
  for (genvar k = 0; k < ENGINE_COUNT; k++) begin : g_counter
    pcl_hit_counter u_hit_counter (
      .clk(clk),
      .rst_n(rst_sync_n),
      .lookup_hit(result_valid[k] & result_hit[k]),
      .lookup_rule(result_rule[k]),
      .config_read(config_read[k]),
      .config_clear(config_clear),
      .config_index(config_index),
      .count(count[k])
    );
  end

endmodule

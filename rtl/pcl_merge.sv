// Result merge

module pcl_merge
  import pcl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // packet record, in the cycle after acceptance
  input  logic header_valid,
  input  logic [1:0] header_type,
  input  logic [7:0] header_tag,
  input  logic issue_delay,
  input  logic [16:0] top_rdata,
  input  logic counter_access,
  input  logic counter_clear,
  input  logic [1:0] counter_bank,
  input  logic [8:0] counter_index,
  input  logic engine_read,
  input  logic [1:0] engine_target,

  // engine results
  input  logic [ENGINE_COUNT-1:0][63:0] result_data,

  // hit counter access by configuration
  output logic [ENGINE_COUNT-1:0] config_read,
  output logic config_clear,
  output logic [8:0] config_index,
  input  logic [ENGINE_COUNT-1:0][31:0] count,

  // result port
  output logic res_valid,
  output logic [1:0] res_type,
  output logic [7:0] res_tag,
  output logic [63:0] res_action
);

  // Records are stored at the end of age 2 and fetched at the end of
  // FETCH_AGE. Headers are at least 4 cycles apart, so at most 11 wait at once.
  localparam int FETCH_AGE = 44;
  localparam int COUNTER_AGE = 45;
  localparam int RESULT_AGE = LATENCY - 1;
  localparam int RECORD_DEPTH = (FETCH_AGE - 2 + 3) / 4;
  localparam logic [3:0] LAST_ENTRY = 4'(RECORD_DEPTH - 1);

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] tag;
    logic delay;
    logic [16:0] top_rdata;
    logic counter_access;
    logic counter_clear;
    logic [1:0] counter_bank;
    logic [8:0] counter_index;
    logic engine_read;
    logic [1:0] engine_target;
  } record_t;

  logic [RESULT_AGE:2] age;
  record_t incoming;
  record_t arriving;
  record_t current;
  record_t oldest;
  record_t records [RECORD_DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic capture;
  logic [ENGINE_COUNT-1:0][63:0] engine_data;
  logic [63:0] config_data;
  logic [63:0] action;

  // age every accepted header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[RESULT_AGE-1:2], header_valid};
    end
  end

  // collect the record
  assign incoming.kind = header_type;
  assign incoming.tag = header_tag;
  assign incoming.delay = issue_delay;
  assign incoming.top_rdata = top_rdata;
  assign incoming.counter_access = counter_access;
  assign incoming.counter_clear = counter_clear;
  assign incoming.counter_bank = counter_bank;
  assign incoming.counter_index = counter_index;
  assign incoming.engine_read = engine_read;
  assign incoming.engine_target = engine_target;

  // Stage the record for one cycle. This keeps header_valid, which already
  // drives the crossbar strobes, off the enables of the record store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
    end else begin
      arriving <= incoming;
    end
  end

  // store records in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      for (int i = 0; i < RECORD_DEPTH; i++) begin
        records[i] <= '0;
      end
    end else if (age[2]) begin
      for (int i = 0; i < RECORD_DEPTH; i++) begin
        if (write_pointer == 4'(i)) begin
          records[i] <= arriving;
        end
      end
      write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
    end
  end

  // select the oldest record without reading past the last entry
  always_comb begin
    oldest = '0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        oldest = records[i];
      end
    end
  end

  // fetch the oldest record for the last stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      current <= '0;
    end else if (age[FETCH_AGE]) begin
      current <= oldest;
      read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  // Mark the cycle in which the engine results arrive, 45 cycles after the
  // header plus its issue delay. A register drives the capture enables
  // instead of the engine ports, which arrive late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= (age[FETCH_AGE] & ~oldest.delay) | (age[COUNTER_AGE] & current.delay);
    end
  end

  // Hold the engine results until the next header's results arrive, at
  // age 49 at the earliest. They are still held when the port register
  // loads at age 48, which removes the issue delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_data <= '0;
    end else if (capture) begin
      engine_data <= result_data;
    end
  end

  // start configuration counter accesses
  always_comb begin
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      config_read[k] = age[COUNTER_AGE] & current.counter_access & (current.counter_bank == 2'(k));
    end
  end
  assign config_clear = current.counter_clear;
  assign config_index = current.counter_index;

  // gather configuration result data
  always_comb begin
    config_data = {47'd0, current.top_rdata};
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      if (current.engine_read && current.engine_target == 2'(k)) begin
        config_data = config_data | engine_data[k];
      end
      if (current.counter_access && current.counter_bank == 2'(k)) begin
        config_data = config_data | {32'd0, count[k]};
      end
    end
  end

  // place the four actions or the configuration data
  always_comb begin
    action = config_data;
    if (current.kind == TYPE_LOOKUP) begin
      for (int k = 0; k < ENGINE_COUNT; k++) begin
        action[16*k +: 16] = engine_data[k][15:0];
      end
    end
  end

  // drive the result port, zero between results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_type <= '0;
      res_tag <= '0;
      res_action <= '0;
    end else begin
      res_valid <= age[RESULT_AGE];
      res_type <= age[RESULT_AGE] ? current.kind : 2'd0;
      res_tag <= age[RESULT_AGE] ? current.tag : 8'd0;
      res_action <= age[RESULT_AGE] ? action : 64'd0;
    end
  end

endmodule

// Configuration registers

module sf_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_data,
  input  logic [7:0]   access_id,
  output logic         access_ready,
  output logic         response_valid,
  output logic [127:0] response_flit,
  output logic         report_valid,
  output logic [127:0] report_flit,
  input  logic         report_taken,
  input  logic         init_done,
  input  logic         flush_busy,
  input  logic [4:0]   tracker_live,
  output logic [15:0]  way_disable,
  output logic         scrub_enable,
  output logic [23:0]  scrub_interval,
  output logic         inject_armed,
  output logic         inject_double,
  output logic [3:0]   inject_way,
  output logic [5:0]   inject_bit,
  input  logic         inject_done,
  input  logic         count_request,
  input  logic         count_hit,
  input  logic         count_cluster_victim,
  input  logic         count_global_victim,
  input  logic         count_remote_snoop,
  input  logic         count_corrected,
  input  logic         count_uncorrectable,
  input  logic         error_valid,
  input  logic         error_uncorrectable,
  input  logic [3:0]   error_way,
  input  logic [10:0]  error_set
);

  localparam logic [7:0] WAY_DISABLE = 8'h00;
  localparam logic [7:0] SCRUB_CTRL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] ERR_STATUS = 8'h0C;
  localparam logic [7:0] ERR_INJECT = 8'h10;
  localparam logic [7:0] CNT_REQ = 8'h20;

  // Decode the access
  logic take;
  logic write_way_disable;
  logic write_scrub;
  logic write_status;
  logic write_inject;

  assign take = access_valid && access_ready;
  assign write_way_disable = take && access_write && access_address == WAY_DISABLE;
  assign write_scrub = take && access_write && access_address == SCRUB_CTRL;
  assign write_status = take && access_write && access_address == ERR_STATUS;
  assign write_inject = take && access_write && access_address == ERR_INJECT;

  assign access_ready = !rst;

  // Control registers
  logic control_clk;

  sf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (rst || write_way_disable || write_scrub),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      way_disable <= '0;
      scrub_enable <= 1'b1;
      scrub_interval <= 24'd1024;
    end
    else begin
      if (write_way_disable) begin
        way_disable <= access_data[15:0];
      end
      if (write_scrub) begin
        scrub_enable <= access_data[0];
        scrub_interval <= access_data[31:8];
      end
    end
  end

  // Error injection
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
    end
    else if (write_inject) begin
      inject_armed <= access_data[0];
    end
    else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  logic inject_clk;

  sf_clock_gate u_inject_gate (
    .clk        (clk),
    .enable     (rst || write_inject),
    .test_enable(test_enable),
    .gated_clk  (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (rst) begin
      inject_double <= 1'b0;
      inject_way <= '0;
      inject_bit <= '0;
    end
    else begin
      inject_double <= access_data[1];
      inject_way <= access_data[7:4];
      inject_bit <= access_data[13:8];
    end
  end

  // Error status. A new error wins over a clear in the same cycle.
  logic        seen_corrected;
  logic        seen_uncorrectable;
  logic        corrected_next;
  logic        uncorrectable_next;
  logic [3:0]  last_way;
  logic [10:0] last_set;
  logic        error_clk;

  assign corrected_next = (error_valid && !error_uncorrectable) || (seen_corrected && !(write_status && access_data[0]));
  assign uncorrectable_next = (error_valid && error_uncorrectable) || (seen_uncorrectable && !(write_status && access_data[1]));

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_corrected <= 1'b0;
      seen_uncorrectable <= 1'b0;
    end
    else begin
      seen_corrected <= corrected_next;
      seen_uncorrectable <= uncorrectable_next;
    end
  end

  sf_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (rst || error_valid),
    .test_enable(test_enable),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      last_way <= '0;
      last_set <= '0;
    end
    else begin
      last_way <= error_way;
      last_set <= error_set;
    end
  end

  // Report a new uncorrectable error on the link with the status that it
  // sets. A second one before the first has left updates the waiting flit.
  logic        report_start;
  logic [31:0] report_status;
  logic        report_clk;

  assign report_start = uncorrectable_next && !seen_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end
    else begin
      report_valid <= report_start || (report_valid && !report_taken);
    end
  end

  sf_clock_gate u_report_gate (
    .clk        (clk),
    .enable     (report_start),
    .test_enable(test_enable),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_status <= {9'd0, error_set, error_way, 6'd0, 1'b1, corrected_next};
  end

  assign report_flit = {24'd0, report_status, 68'd0, 4'd6};

  // Event counters. A write clears a counter and wins over an event in the
  // same cycle. The increment is written as a carry lookahead over nibbles,
  // because a plain adder was mapped as a ripple chain that missed the clock.
  logic [6:0]       count_event;
  logic [31:0]      counter [7];

  assign count_event = {count_uncorrectable, count_corrected, count_remote_snoop, count_global_victim, count_cluster_victim, count_hit, count_request};

  for (genvar index = 0; index < 7; index++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] value;
    logic [7:0]  nibble_full;
    logic [7:0]  lower_full;
    logic [31:0] carry;
    logic        saturated;
    logic [31:0] value_next;

    assign clear = take && access_write && access_address == CNT_REQ + 8'(4 * index);

    // Find the full nibbles and the bits that flip
    for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
      assign nibble_full[nibble] = &value[4 * nibble +: 4];
      assign lower_full[nibble] = &(nibble_full | ~8'((1 << nibble) - 1));
    end

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_carry
      assign carry[bit_index] = lower_full[bit_index / 4] && &(value[4 * (bit_index / 4) +: 4] | ~4'((1 << (bit_index % 4)) - 1));
    end

    // Hold at all ones
    assign saturated = &nibble_full;
    assign value_next = (value ^ carry) | {32{saturated}};

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst || clear || count_event[index]),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear) begin
        value <= '0;
      end
      else begin
        value <= value_next;
      end
    end

    assign counter[index] = value;
  end

  // Select read data
  logic [31:0] read_data;

  always_comb begin
    case (access_address)
      WAY_DISABLE: read_data = {16'd0, way_disable};
      SCRUB_CTRL:  read_data = {scrub_interval, 7'd0, scrub_enable};
      STATUS:      read_data = {19'd0, tracker_live, 6'd0, flush_busy, init_done};
      ERR_STATUS:  read_data = {9'd0, last_set, last_way, 6'd0, seen_uncorrectable, seen_corrected};
      ERR_INJECT:  read_data = {18'd0, inject_bit, inject_way, 2'd0, inject_double, inject_armed};
      8'h20:       read_data = counter[0];
      8'h24:       read_data = counter[1];
      8'h28:       read_data = counter[2];
      8'h2C:       read_data = counter[3];
      8'h30:       read_data = counter[4];
      8'h34:       read_data = counter[5];
      8'h38:       read_data = counter[6];
      default:     read_data = '0;
    endcase
  end

  // Build the response
  logic [7:0]  response_id;
  logic [7:0]  response_address;
  logic [31:0] response_data;
  logic        response_clk;

  sf_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_id <= access_id;
    response_address <= access_address;
    response_data <= access_write ? 32'd0 : read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= take;
    end
  end

  assign response_flit = {24'd0, response_data, response_address, 48'd0, response_id, 4'd0, 4'd5};

endmodule

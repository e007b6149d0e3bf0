// Control, status, counters and table access in the clk domain.
module akaroa_control
  import akaroa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // HANDSHAKE
  input  logic                  request,
  input  logic                  request_write,
  input  logic [13:0]           request_address,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output logic [31:0]           response_data,
  output logic                  response_error,

  // SOLVER
  output logic                  run,
  output logic                  tol,
  input  logic                  idle,

  // COUNTER EVENTS
  input  logic                  drop_earlier_u,
  input  logic                  drop_earlier_v,
  input  logic                  drop_earlier_c,
  input  logic                  drop_hit_u,
  input  logic                  drop_hit_v,
  input  logic                  drop_hit_c,
  input  logic [SLICE_BITS-1:0] drop_slices,
  input  logic                  end_sent,
  input  logic                  crossing_sent,

  // TABLES
  output logic                  table_map_u,
  output logic                  table_map_v,
  output logic                  table_geometry,
  output logic                  table_write,
  output logic [8:0]            table_address,
  output logic [1:0]            table_field,
  output logic [31:0]           table_data,
  input  logic [47:0]           map_u_word,
  input  logic [47:0]           map_v_word,
  input  logic [31:0]           geo_low_word,
  input  logic [31:0]           geo_high_word
);

  typedef enum logic [1:0] {
    IDLE,
    TABLE_READ,
    ACKNOWLEDGE
  } state_t;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  akaroa_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // DECODE
  // The held request is stable from before request_sync rises until acknowledge is seen.
  logic [3:0] region;
  logic [9:0] word;
  logic       is_ctrl;
  logic       is_status;
  logic       is_clear;
  logic       is_counter;
  logic       is_map_u;
  logic       is_map_v;
  logic       is_geometry;
  logic       is_table;
  logic       granted;

  assign region = request_address[13:10];
  assign word = request_address[9:0];
  assign is_ctrl = (region == 4'd0) && (word == 10'd1);
  assign is_status = (region == 4'd0) && (word == 10'd2);
  assign is_counter = (region == 4'd0) && (word >= 10'd4) && (word <= 10'd9);
  assign is_clear = (region == 4'd0) && (word == 10'd10);
  assign is_map_u = (region == 4'd1) && (request_address[1:0] != 2'd3);
  assign is_map_v = (region == 4'd2) && (request_address[1:0] != 2'd3);
  assign is_geometry = (region == 4'd3) && !request_address[9];
  assign is_table = is_map_u || is_map_v || is_geometry;
  assign granted = !run && idle;

  // COUNTERS
  logic [15:0] drop_hit_u_q;
  logic [15:0] drop_hit_v_q;
  logic [15:0] drop_hit_c_q;
  logic [15:0] drop_slice_q;
  logic [15:0] slices_q;
  logic [15:0] crossings_q;
  logic        clear;

  // An event in the cycle of a clear is counted after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_hit_u_q <= '0;
      drop_hit_v_q <= '0;
      drop_hit_c_q <= '0;
      drop_slice_q <= '0;
      slices_q <= '0;
      crossings_q <= '0;
    end else begin
      drop_hit_u_q <= (clear ? '0 : drop_hit_u_q) + 16'(drop_earlier_u) + 16'(drop_hit_u);
      drop_hit_v_q <= (clear ? '0 : drop_hit_v_q) + 16'(drop_earlier_v) + 16'(drop_hit_v);
      drop_hit_c_q <= (clear ? '0 : drop_hit_c_q) + 16'(drop_earlier_c) + 16'(drop_hit_c);
      drop_slice_q <= (clear ? '0 : drop_slice_q) + 16'(drop_slices);
      slices_q <= (clear ? '0 : slices_q) + 16'(end_sent);
      crossings_q <= (clear ? '0 : crossings_q) + 16'(crossing_sent);
    end
  end

  // ACCESS
  state_t      state_q;
  logic [2:0]  wait_q;
  logic [31:0] read_value;
  logic [31:0] table_value;
  logic        response_clk;
  logic        respond;
  logic [31:0] response_value;
  logic        response_refused;
  logic        read_geometry_q;
  logic        read_map_u_q;

  always_comb begin
    case (word[3:0])
      4'd1: read_value = {30'd0, tol, run};
      4'd2: read_value = {30'd0, idle, run};
      4'd4: read_value = {16'd0, drop_hit_u_q};
      4'd5: read_value = {16'd0, drop_hit_v_q};
      4'd6: read_value = {16'd0, drop_hit_c_q};
      4'd7: read_value = {16'd0, drop_slice_q};
      4'd8: read_value = {16'd0, slices_q};
      4'd9: read_value = {16'd0, crossings_q};
      default: read_value = '0;
    endcase
  end

  always_comb begin
    if (read_geometry_q) begin
      table_value = table_address[8] ? geo_high_word : geo_low_word;
    end else if (read_map_u_q) begin
      table_value = {16'd0, map_u_word[16*table_field +: 16]};
    end else begin
      table_value = {16'd0, map_v_word[16*table_field +: 16]};
    end
  end

  assign clear = (state_q == IDLE) && request_sync && is_clear && request_write && request_data[0];

  always_comb begin
    respond = 1'b0;
    response_value = '0;
    response_refused = 1'b0;
    if (state_q == IDLE && request_sync) begin
      if (is_table) begin
        respond = !granted || request_write;
        response_refused = !granted;
      end else begin
        respond = 1'b1;
        response_value = request_write ? '0 : read_value;
        response_refused = !(is_ctrl || is_status || is_counter || is_clear);
      end
    end else if (state_q == TABLE_READ && wait_q == '0) begin
      respond = 1'b1;
      response_value = table_value;
    end
  end

  // Table reads wait for the map or geometry word to reach its output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      acknowledge <= 1'b0;
      run <= 1'b0;
      tol <= 1'b0;
      table_map_u <= 1'b0;
      table_map_v <= 1'b0;
      table_geometry <= 1'b0;
      response_error <= 1'b0;
    end else begin
      table_map_u <= 1'b0;
      table_map_v <= 1'b0;
      table_geometry <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_sync) begin
            if (is_ctrl && request_write) begin
              run <= request_data[0];
              tol <= request_data[1];
            end
            if (is_table && granted) begin
              table_map_u <= is_map_u;
              table_map_v <= is_map_v;
              table_geometry <= is_geometry;
            end
            if (is_table && granted && !request_write) begin
              state_q <= TABLE_READ;
              wait_q <= 3'd4;
            end else begin
              state_q <= ACKNOWLEDGE;
            end
          end
        end

        TABLE_READ: begin
          wait_q <= wait_q - 1'b1;
          if (wait_q == '0) begin
            state_q <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
      if (respond) begin
        response_error <= response_refused;
      end
      acknowledge <= (state_q == ACKNOWLEDGE) && request_sync;
    end
  end

  akaroa_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_value;
  end

  // TABLE PORT
  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_sync) begin
      read_geometry_q <= is_geometry;
      read_map_u_q <= is_map_u;
      table_write <= request_write;
      table_address <= is_geometry ? request_address[8:0] : {1'b0, request_address[9:2]};
      table_field <= request_address[1:0];
      table_data <= request_data;
    end
  end

endmodule

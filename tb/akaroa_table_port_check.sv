module akaroa_table_port_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_edge,
  input  logic        read_geometry_q,
  input  logic        read_map_u_q,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [1:0]  table_field,
  input  logic [31:0] table_data
);

  localparam int SOURCES = 6;

  function automatic string source_name(int index);
    case (index)
      0: return "read_geometry_q";
      1: return "read_map_u_q";
      2: return "table_write";
      3: return "table_address";
      4: return "table_field";
      default: return "table_data";
    endcase
  endfunction

  logic [31:0] value [SOURCES];

  assign value[0] = 32'(read_geometry_q);
  assign value[1] = 32'(read_map_u_q);
  assign value[2] = 32'(table_write);
  assign value[3] = 32'(table_address);
  assign value[4] = 32'(table_field);
  assign value[5] = table_data;

  // CHANGES
  // Sampled between edges, so a change since the last sample was made at the
  // edge between, and load_edge as last sampled is what the control saw there.
  // A sample next to a low rst_n is not judged, in case a reset clears them.
  logic [31:0] last [SOURCES];
  bit          allowed = 1'b0;
  bit          sampled = 1'b0;
  bit          was_reset = 1'b1;
  int          loads = 0;
  int          load_edges = 0;
  string       changed;

  // A break stops the run, since this check cannot add to the bench's count of
  // failures and the bench would still end with BENCH PASS.
  always @(negedge clk) begin
    changed = "";
    for (int i = 0; i < SOURCES; i++) begin
      if (sampled && value[i] !== last[i]) begin
        if (changed.len() > 0) begin
          changed = {changed, ", "};
        end
        changed = {changed, $sformatf("%s %0h to %0h", source_name(i), last[i], value[i])};
      end
      last[i] = value[i];
    end

    if (changed.len() > 0 && !scan_en && !allowed && !was_reset && rst_n) begin
      $display("BENCH FAIL at %0t: table port of %m loaded at an edge without request_sync in IDLE (%s)", $realtime,
               changed);
      $stop;
    end
    if (changed.len() > 0) begin
      loads++;
    end
    if (allowed) begin
      load_edges++;
    end
    allowed = load_edge;
    sampled = 1'b1;
    was_reset = !rst_n;
  end

  // SUMMARY
  final begin
    $display("table port check of %m: %0d changes over %0d edges with request_sync in IDLE", loads, load_edges);
  end

endmodule

bind akaroa_control akaroa_table_port_check u_table_port_check (
  .load_edge (state_q == IDLE && request_sync),
  .*
);

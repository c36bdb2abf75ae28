module nsh_pipe_command
  import nsh_pkg::*;
(
  input  logic [7:0]  opcode,
  input  logic [7:0]  table_id,
  input  logic [15:0] index,
  output logic        done,
  output logic        write,
  output logic        read,
  output logic        select_pair,
  output logic        select_extract,
  output logic        select_enable,
  output logic        select_match,
  output logic        select_action
);

  logic known_opcode;
  logic in_range;

  assign known_opcode = (opcode == OP_WRITE) || (opcode == OP_READ);

  assign select_pair = table_id == TABLE_PAIR;
  assign select_extract = table_id == TABLE_EXTRACT;
  assign select_enable = table_id == TABLE_ENABLE;
  assign select_match = table_id == TABLE_MATCH;
  assign select_action = table_id == TABLE_ACTION;

  // index range of each table
  always_comb begin
    in_range = 1'b0;
    if (select_pair) begin
      in_range = index < 16'(PAIRS);
    end
    if (select_extract) begin
      in_range = index < 16'(FIELDS);
    end
    if (select_enable) begin
      in_range = index == 16'd0;
    end
    if (select_match) begin
      in_range = index < 16'(256 * KEY_BYTES);
    end
    if (select_action) begin
      in_range = index < 16'(RULES);
    end
  end

  assign done = known_opcode && in_range;
  assign write = done && (opcode == OP_WRITE);
  assign read = done && (opcode == OP_READ);

endmodule

module frag_window #(
  parameter bit ASSUME = 1'b0
) (
  input logic       macro_write,
  input logic       read_start,
  input logic [9:0] write_pointer,
  input logic [9:0] read_pointer
);

  logic collision;
  logic window_ok;

  // one address written and read at one edge, and at most 512 words unread
  assign collision = macro_write && read_start && (write_pointer[8:0] == read_pointer[8:0]);
  assign window_ok = (10'(write_pointer - read_pointer) <= 10'd512);

  // Only the window is assumed where the memory is compared. A collision
  // would take the window past 512 at the next edge, so the window alone
  // rules it out, and a unit that reads a word while writing it still fails
  // the comparison.
  always_comb begin
    if (ASSUME) begin
      assume (window_ok);
    end else begin
      no_collision : assert (!collision);
      memory_window : assert (window_ok);
    end
  end

endmodule

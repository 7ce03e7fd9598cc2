// The two copies read their own head bits of the grouping ways, and their written head bits are not compared.
// The macro model is bit-sliced, so a head bit read back depends only on head bits written, and every other
// bit that the ways return is the same in both copies while the compared outputs agree.
module pipe_gold
  import pws_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic launch_valid,
  input  logic [2:0] launch_slice,
  input  logic [REQ_W-1:0] launch_request,
  input  logic [5:0] launch_set,
  input  logic close_valid,
  input  logic [5:0] close_set,
  input  logic close_way,
  input  logic [6:0] close_head,
  input  logic [1:0] close_status,
  input  logic head_free_valid,
  input  logic [6:0] head_free_slot,
  input  logic drain_free_valid,
  input  logic [6:0] drain_free_slot,
  input  logic [9:0] now,
  input  logic [6:0] retry_top,
  input  logic [1:0][63:0] way_read_data,
  input  logic [1:0][6:0] other_head,
  output logic [294:0] compared
);

  pipe_copy #(.MUTANT(0)) u_copy (.*);

endmodule

module pipe_gate
  import pws_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic launch_valid,
  input  logic [2:0] launch_slice,
  input  logic [REQ_W-1:0] launch_request,
  input  logic [5:0] launch_set,
  input  logic close_valid,
  input  logic [5:0] close_set,
  input  logic close_way,
  input  logic [6:0] close_head,
  input  logic [1:0] close_status,
  input  logic head_free_valid,
  input  logic [6:0] head_free_slot,
  input  logic drain_free_valid,
  input  logic [6:0] drain_free_slot,
  input  logic [9:0] now,
  input  logic [6:0] retry_top,
  input  logic [1:0][63:0] way_read_data,
  input  logic [1:0][6:0] other_head,
  output logic [294:0] compared
);

  pipe_copy #(.MUTANT(1)) u_copy (.*);

endmodule

module pipe_copy
  import pws_pkg::*;
#(
  parameter bit MUTANT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic launch_valid,
  input  logic [2:0] launch_slice,
  input  logic [REQ_W-1:0] launch_request,
  input  logic [5:0] launch_set,
  input  logic close_valid,
  input  logic [5:0] close_set,
  input  logic close_way,
  input  logic [6:0] close_head,
  input  logic [1:0] close_status,
  input  logic head_free_valid,
  input  logic [6:0] head_free_slot,
  input  logic drain_free_valid,
  input  logic [6:0] drain_free_slot,
  input  logic [9:0] now,
  input  logic [6:0] retry_top,
  input  logic [1:0][63:0] way_read_data,
  input  logic [1:0][6:0] other_head,
  output logic [294:0] compared
);

  // head field of a grouping entry
  localparam int HEAD_LOW = 25;

  logic [1:0][63:0] read_data;
  logic way_read_enable;
  logic [5:0] way_read_address;
  logic [1:0] way_write_enable;
  logic [5:0] way_write_address;
  logic [1:0][63:0] way_write_data;
  logic slot_write_enable;
  logic [6:0] slot_write_address;
  logic [63:0] slot_write_data;
  logic group_create;
  logic request_settled;
  logic [6:0] create_head;
  logic [7:0] create_ctx;
  logic [32:0] create_line;
  logic retry_push;
  logic [6:0] retry_slot;
  logic closed_push;
  logic [6:0] closed_tail;
  logic [7:0] closed_remaining;
  logic [1:0] closed_status;
  logic closed_single;
  logic event_created;
  logic event_joined;
  logic event_retried;
  logic [1:0][63:0] written;

  always_comb begin
    read_data = way_read_data;
    written = way_write_data;
    for (int w = 0; w < 2; w++) begin
      if (MUTANT) begin
        read_data[w][HEAD_LOW +: 7] = other_head[w];
      end
      written[w][HEAD_LOW +: 7] = '0;
    end
  end

  if (MUTANT) begin : g_mutant
    pws_bank_pipe_mutant u_pipe (
      .clk, .rst, .launch_valid, .launch_slice, .launch_request, .launch_set, .close_valid, .close_set, .close_way,
      .close_head, .close_status, .head_free_valid, .head_free_slot, .drain_free_valid, .drain_free_slot, .now,
      .retry_top, .way_read_enable, .way_read_address, .way_read_data(read_data), .way_write_enable,
      .way_write_address, .way_write_data, .slot_write_enable, .slot_write_address, .slot_write_data, .group_create,
      .request_settled, .create_head, .create_ctx, .create_line, .retry_push, .retry_slot, .closed_push,
      .closed_tail, .closed_remaining, .closed_status, .closed_single, .event_created, .event_joined, .event_retried
    );
  end else begin : g_gold
    pws_bank_pipe u_pipe (
      .clk, .rst, .launch_valid, .launch_slice, .launch_request, .launch_set, .close_valid, .close_set, .close_way,
      .close_head, .close_status, .head_free_valid, .head_free_slot, .drain_free_valid, .drain_free_slot, .now,
      .retry_top, .way_read_enable, .way_read_address, .way_read_data(read_data), .way_write_enable,
      .way_write_address, .way_write_data, .slot_write_enable, .slot_write_address, .slot_write_data, .group_create,
      .request_settled, .create_head, .create_ctx, .create_line, .retry_push, .retry_slot, .closed_push,
      .closed_tail, .closed_remaining, .closed_status, .closed_single, .event_created, .event_joined, .event_retried
    );
  end

  assign compared = {way_read_enable, way_read_address, way_write_enable, way_write_address, written,
                     slot_write_enable, slot_write_address, slot_write_data, group_create, request_settled,
                     create_head, create_ctx, create_line, retry_push, retry_slot, closed_push, closed_tail,
                     closed_remaining, closed_status, closed_single, event_created, event_joined, event_retried};

endmodule

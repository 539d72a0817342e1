// Core side of table writes: lands a word at an edge without a read of its macro pair.
module table_writer (
  input  logic        table_request,
  input  logic [1:0]  table_macro,
  input  logic [7:0]  table_address,
  input  logic [47:0] table_data,
  output logic        table_done,
  output logic        table_discarded,

  input  logic        proj_read_request,
  input  logic        resyn_read_request,
  input  logic [15:0] proj_sets_in_use,
  input  logic [15:0] resyn_sets_in_use,

  output logic        proj_a_write_en,
  output logic        proj_b_write_en,
  output logic        resyn_a_write_en,
  output logic        resyn_b_write_en,
  output logic [7:0]  write_address,
  output logic [47:0] write_data
);

  logic pair_read;
  logic set_in_use;
  logic proj_write;
  logic resyn_write;

  // TARGET PAIR
  // Macros 0 and 1 are the projection pair, 2 and 3 the resynthesis pair.
  assign pair_read = table_macro[1] ? resyn_read_request : proj_read_request;
  assign set_in_use = table_macro[1] ? resyn_sets_in_use[table_address[7:4]] :
                                       proj_sets_in_use[table_address[7:4]];

  // LAND OR DISCARD
  // The decision is taken in the first cycle without a read request of the
  // pair. The wrapper registers the write at the coming edge and the macro
  // writes one edge later, while the word stays in the request register.
  assign table_done = table_request & ~pair_read;
  assign table_discarded = set_in_use;

  // Each pair's enable is formed from its own read pipeline only, so that the
  // projection pair's terms, which start at the west inputs, have no path to
  // the resynthesis macros at the east edge.
  assign proj_write = table_request & ~table_macro[1] & ~proj_read_request &
                      ~proj_sets_in_use[table_address[7:4]];
  assign resyn_write = table_request & table_macro[1] & ~resyn_read_request &
                       ~resyn_sets_in_use[table_address[7:4]];

  assign proj_a_write_en = proj_write & ~table_macro[0];
  assign proj_b_write_en = proj_write & table_macro[0];
  assign resyn_a_write_en = resyn_write & ~table_macro[0];
  assign resyn_b_write_en = resyn_write & table_macro[0];
  assign write_address = table_address;
  assign write_data = table_data;

endmodule

// Write events of the macro models, for the testbench
package sgm_macro_trace_pkg;

  // times in whole picoseconds
  typedef struct {
    longint time_ps;
    logic [7:0] address;
    logic [63:0] data;
  } slab_write_t;

  typedef struct {
    longint time_ps;
    logic [5:0] address;
    logic [63:0] data;
    logic [63:0] mask;
  } bitmap_write_t;

  bit record_slab_writes = 1'b0;
  bit record_bitmap_writes = 1'b0;
  slab_write_t slab_writes[$];
  bitmap_write_t bitmap_writes[$];

endpackage

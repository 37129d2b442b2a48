// ----------------------------------------------------------------------------
// fdb_top_pkg.sv    Top-level command and response types
// ----------------------------------------------------------------------------

package fdb_top_pkg;

  localparam int WAYS  = 8;
  localparam int SIDES = 18;

  localparam logic [1:0] OP_IDLE   = 2'd0;
  localparam logic [1:0] OP_LOOKUP = 2'd1;
  localparam logic [1:0] OP_DIRECT = 2'd3;

  // ==========================================================================
  // Commands to the ways
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  op;
    logic [59:0] key;
    logic [1:0]  jid;
    logic [16:0] data;
    logic [3:0]  cand;
    logic [12:0] where;
  } lane_cmd_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  way;
    logic [1:0]  jid;
    logic [1:0]  op;
    logic        slot;
    logic [4:0]  rec;
    logic [31:0] seq;
    logic [16:0] inj;
  } write_cmd_t;

  typedef struct packed {
    lane_cmd_t  s;
    lane_cmd_t  d;
    write_cmd_t w0;
    write_cmd_t w1;
  } slot_cmd_t;

  // ==========================================================================
  // Engine offers
  // ==========================================================================

  typedef struct packed {
    logic      valid;
    logic      dual;
    lane_cmd_t cmd;
  } read_offer_t;

  // record key, data and stash index ride on the write's lane
  typedef struct packed {
    write_cmd_t  cmd;
    logic [59:0] key;
    logic [16:0] data;
    logic [12:0] where;
  } write_offer_t;

  // ==========================================================================
  // Responses of the ways
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        hit;
    logic        slot;
    logic [1:0]  free;
    logic [1:0]  unc;
    logic [1:0]  cor;
    logic [9:0]  bucket;
    logic [77:0] entry;
  } lane_rsp_t;

  typedef struct packed {
    lane_rsp_t s;
    lane_rsp_t d;
  } way_rsp_t;

  // Summary of one lane of one way, as it crosses the spine
  typedef struct packed {
    logic        valid;
    logic        hit;
    logic        slot;
    logic [1:0]  free;
    logic [1:0]  unc;
    logic [1:0]  cor;
    logic [9:0]  bucket;
  } lane_sum_t;

  typedef struct packed {
    lane_sum_t s;
    lane_sum_t d;
  } way_sum_t;

  // A key sits in one way at most and only the candidate or addressed way
  // shows an entry without a hit, so the entries of all ways share two buses
  // per lane, merged by OR.
  typedef struct packed {
    logic [77:0] hit_entry;
    logic [77:0] other_entry;
  } lane_bus_t;

  typedef struct packed {
    lane_bus_t s;
    lane_bus_t d;
  } entry_bus_t;

endpackage

// Types shared by the units of the Hummock-HIST core.
package hummock_pkg;

  // LINK BEATS
  typedef struct packed {
    logic       valid;
    logic [4:0] column;
    logic [8:0] bin;
  } link_lane_t;

  typedef struct packed {
    logic       facet;      // facet start, also starts a shot
    logic [2:0] facet_num;
    logic       shot;       // shot start
    link_lane_t a;
    link_lane_t b;
  } link_beat_t;

  // CORRECTED BEATS
  typedef struct packed {
    logic       valid;
    logic [4:0] elevation;
    logic [8:0] bin;
  } corr_lane_t;

  typedef struct packed {
    logic       facet;
    logic [2:0] facet_num;
    logic       shot;
    corr_lane_t a;
    corr_lane_t b;
  } corr_beat_t;

  // TAGGED INCREMENTS
  typedef struct packed {
    logic       valid;
    logic       tag;        // histogram buffer
    logic [4:0] elevation;
    logic [8:0] bin;
  } inc_lane_t;

  typedef struct packed {
    logic      close;       // close token, carries no increment
    logic      close_tag;
    inc_lane_t a;
    inc_lane_t b;
  } inc_beat_t;

  // PIXEL DESCRIPTOR
  typedef struct packed {
    logic [2:0] facet;
    logic [7:0] pixel;
    logic [5:0] shots;
    logic       buffer;
  } pixel_desc_t;

  // MEMORY TEST BUS
  typedef struct packed {
    logic       en;               // BIST ports selected
    logic       men;
    logic       wen;
    logic       ren;
    logic [9:0] addr;
    logic       solid;            // solid background, else bit i = bit background of i
    logic [2:0] background;
    logic       invert;
    logic       check;            // compare the read data at the collar next cycle
    logic [9:0] check_addr;
    logic       check_solid;
    logic [2:0] check_background;
    logic       check_invert;
    logic       clear;            // clear fail flags
  } bist_bus_t;

  localparam int SRAM_COUNT = 10;

endpackage

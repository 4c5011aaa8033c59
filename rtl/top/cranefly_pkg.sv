// =============================================================================
// cranefly_pkg.sv : constants of the Cranefly-FEC top level
// =============================================================================

package cranefly_pkg;

    // -------------------------------------------------------------------------
    // Pipeline depths
    // -------------------------------------------------------------------------

    // Schedule cycle of a section to its message at the tile input pins
    localparam int FEED_CYCLES = 4;

    // Section 0 at the tile input pins to the last pair at the tile outputs
    localparam int TILE_CYCLES = 31;

    // Pair at the tile output pins to its write at the extrinsic store pins
    localparam int WRITE_CYCLES = 2;

    // Entry register to return register for sections 6 to 11
    localparam int PAIR_DELAY = FEED_CYCLES + TILE_CYCLES - 11;

    // -------------------------------------------------------------------------
    // Code and frame structure
    // -------------------------------------------------------------------------

    localparam int TILES          = 8;
    localparam int SECTIONS       = 12;
    localparam int PAIRS          = 6;
    localparam int LAST_SECTION   = 767;
    localparam int LAST_VARIABLE  = 383;
    localparam int LAST_WORD      = 47;
    localparam int LAST_BEAT      = 95;

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    localparam logic [3:0]  ITERATIONS_RESET = 4'd4;
    localparam logic [31:0] ID_VALUE         = 32'h4346_0100;

    // -------------------------------------------------------------------------
    // Section table entry
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [6:0] word;
        logic [1:0] bank;
        logic       decision;
        logic       zero_first;
        logic       half;
        logic [2:0] rotation;
        logic [8:0] variable;
    } section_entry_t;

    // Fields that the write-back and the packer keep per section
    typedef struct packed {
        logic [6:0] word;
        logic [1:0] bank;
        logic       decision;
        logic       half;
        logic [2:0] rotation;
    } section_write_t;

    // -------------------------------------------------------------------------
    // Status snapshot
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [9:0]  last_fails;
        logic        checked;
        logic [15:0] frame_count;
        logic [15:0] fail_count;
        logic [15:0] llr_errors;
    } status_t;

endpackage

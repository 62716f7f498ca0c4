// ============================================================================
// framer_pick.v : late select of the sequencer's data flag
// ============================================================================

// Kept as its own hierarchy so that synthesis cannot fold the read beat or
// the stop back into the fill compares. The beat comes from the buffer
// manager's read client and the flush from the port scheduler, both placed
// away from the framer, and each stays within two LUTs of the flag.
(* keep_hierarchy *)
module framer_pick (
    input  wire stop,
    input  wire valid,
    input  wire here,
    input  wire last,
    input  wire fed_idle,
    input  wire fed_write,
    input  wire fed_last,
    output wire fed
);

    wire fed_beat = last ? fed_last : fed_write;

    assign fed = stop || ((valid && here) ? fed_beat : fed_idle);

endmodule

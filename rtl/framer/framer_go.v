// ============================================================================
// framer_go.v : beat issue decision of the framer's sequencer
// ============================================================================

// Kept as its own hierarchy, so that abc maps it at its own depth of two
// LUTs. In the framer it would be deepened to the depth of the CRC, and it
// drives the enables of the queue and ring pointers.
(* keep_hierarchy *)
module framer_go (
    input  wire desc_any,
    input  wire room_any,
    input  wire fed,
    input  wire flush,
    input  wire final_beat,
    input  wire last_copy,
    output wire can,
    output wire go,
    output wire beat_end,
    output wire copy_done
);

    assign can       = desc_any && room_any && fed;
    assign go        = can && !flush;
    assign beat_end  = go && final_beat;
    assign copy_done = beat_end && last_copy;

endmodule

// ============================================================================
// buf_decide.v : beat decisions of the buffer manager
// ============================================================================

module buf_decide (
    // registered modes of the manager
    input  wire mode_pass,
    input  wire mode_store,
    input  wire mode_idle,
    input  wire mode_take,
    input  wire mode_drop,

    input  wire sram_up,
    input  wire wf_ready,
    input  wire bk_valid,
    input  wire bk_ready,

    input  wire in_valid,
    input  wire in_sop,
    input  wire in_eop,
    input  wire in_marker,
    output wire in_ready,

    // accepted beats
    output wire take,
    output wire drop,
    output wire write,
    output wire book,
    output wire mark,
    output wire ended
);

    wire bk_free = !bk_valid || bk_ready;
    wire room    = !in_eop || bk_free;

    wire do_drop  = mode_drop && !in_marker && in_sop && sram_up;
    wire do_take  = mode_take && !in_marker && in_sop && sram_up && wf_ready && room;
    wire do_write = do_take || (mode_store && sram_up && wf_ready && room);
    wire do_mark  = mode_idle && in_marker && bk_free;

    // Packet beats wait while the SRAM side is in reset, even those that
    // would be discarded. Markers need only the booking output.
    assign in_ready = do_write || do_drop || do_mark || (mode_pass && sram_up) ||
                      (mode_idle && !in_marker && !in_sop && sram_up);

    assign take  = in_valid && do_take;
    assign drop  = in_valid && do_drop;
    assign write = in_valid && do_write;
    assign mark  = in_valid && do_mark;
    assign book  = (write && in_eop) || mark;
    assign ended = in_valid && in_ready && in_eop;

endmodule

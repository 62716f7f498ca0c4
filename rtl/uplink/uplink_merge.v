// ============================================================================
// uplink_merge.v : packet-atomic merge of both uplinks with epoch markers
// ============================================================================

// A head item tagged with a later epoch, a marker or a packet, shows that the
// uplink has nothing left of the expected epoch. This is how an uplink that
// came out of reset after a cutoff, and so never pushes the marker of the
// epoch it missed, still releases that marker. A marker is only emitted once
// the core epoch has moved on, because an uplink in reset presents every
// epoch.
module uplink_merge (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire [1:0]   rx_down,
    input  wire [1:0]   epoch,

    input  wire [1:0]   in_valid,
    output reg  [1:0]   in_ready,
    input  wire [127:0] in_data,
    input  wire [1:0]   in_sop,
    input  wire [1:0]   in_eop,
    input  wire [5:0]   in_mty,
    input  wire [21:0]  in_len,
    input  wire [3:0]   in_epoch,
    input  wire [1:0]   in_marker,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_data,
    output wire         out_sop,
    output wire         out_eop,
    output wire [2:0]   out_mty,
    output wire [10:0]  out_len,
    output wire [1:0]   out_epoch,
    output wire         out_uplink,
    output wire         out_marker
);

    reg  [1:0] expect_epoch;
    reg  [1:0] got;
    reg        owner_valid;
    reg        owner;
    reg        last_served;

    wire [1:0] epoch_0 = in_epoch[1:0];
    wire [1:0] epoch_1 = in_epoch[3:2];

    // ------------------------------------------------------------------------
    // Marker presentation
    // ------------------------------------------------------------------------
    wire [1:0] head_later = {in_valid[1] && epoch_1 != expect_epoch,
                             in_valid[0] && epoch_0 != expect_epoch};
    wire [1:0] presented  = got | rx_down | head_later;
    wire [1:0] take_marker;
    assign take_marker[0] = in_valid[0] && in_marker[0] && epoch_0 == expect_epoch && !got[0] &&
                            !(owner_valid && !owner);
    assign take_marker[1] = in_valid[1] && in_marker[1] && epoch_1 == expect_epoch && !got[1] &&
                            !(owner_valid && owner);

    wire emit_marker = !owner_valid && &presented && epoch != expect_epoch;

    // ------------------------------------------------------------------------
    // Packet choice
    // ------------------------------------------------------------------------
    wire [1:0] candidate = {in_valid[1] && !in_marker[1] && in_sop[1] && epoch_1 == expect_epoch,
                            in_valid[0] && !in_marker[0] && in_sop[0] && epoch_0 == expect_epoch};
    wire       pick      = (&candidate) ? !last_served : candidate[1];
    wire       select    = owner_valid ? owner : pick;
    wire       sending   = !emit_marker && (owner_valid ? in_valid[owner] : |candidate);

    function [1:0] gray_next;
        input [1:0] gray;
        case (gray)
            2'b00:   gray_next = 2'b01;
            2'b01:   gray_next = 2'b11;
            2'b11:   gray_next = 2'b10;
            default: gray_next = 2'b00;
        endcase
    endfunction

    reg         merged_valid;
    wire        merged_ready;
    reg  [63:0] merged_data;
    reg         merged_sop;
    reg         merged_eop;
    reg  [2:0]  merged_mty;
    reg  [10:0] merged_len;
    reg  [1:0]  merged_epoch;
    reg         merged_uplink;
    reg         merged_marker;

    always @(*) begin
        merged_valid  = emit_marker || sending;
        merged_marker = emit_marker;
        merged_data   = emit_marker ? 64'd0 : in_data[64*select +: 64];
        merged_sop    = !emit_marker && in_sop[select];
        merged_eop    = !emit_marker && in_eop[select];
        merged_mty    = emit_marker ? 3'd0 : in_mty[3*select +: 3];
        merged_len    = emit_marker ? 11'd0 : in_len[11*select +: 11];
        merged_epoch  = emit_marker ? expect_epoch : in_epoch[2*select +: 2];
        merged_uplink = emit_marker ? 1'b0 : select;

        in_ready = take_marker;
        if (sending && merged_ready)
            in_ready[select] = 1'b1;
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            expect_epoch <= 2'b00;
            got          <= 2'b00;
            owner_valid  <= 1'b0;
            owner        <= 1'b0;
            last_served  <= 1'b1;
        end else begin
            if (emit_marker && merged_ready) begin
                expect_epoch <= gray_next(expect_epoch);
                got          <= 2'b00;
            end else begin
                got <= got | take_marker;
            end

            if (sending && merged_ready) begin
                if (!owner_valid) begin
                    owner       <= pick;
                    last_served <= pick;
                end
                owner_valid <= !merged_eop;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output slices
    // ------------------------------------------------------------------------
    // The stores sit beside the uplink pins and the classifier in the middle
    // of the die. Two slices in series, each with its ready registered, leave
    // only a register-to-register hop on the long route between them, so
    // neither the store read and select nor the classifier's parse shares it.
    wire        slice_valid;
    wire        slice_ready;
    wire [83:0] slice_data;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(.WIDTH(84), .ENTRIES(2)) u_near_slice (
        .clk         (clk_core),
        .rst         (rst_core),
        .in_valid    (merged_valid),
        .in_ready    (merged_ready),
        .in_data     ({merged_marker, merged_uplink, merged_epoch, merged_len, merged_mty,
                       merged_eop, merged_sop, merged_data}),
        .out_valid   (slice_valid),
        .out_ready   (slice_ready),
        .out_data    (slice_data),
        .spare_valid (),
        .spare_data  ()
    );

    skid_buffer #(.WIDTH(84), .ENTRIES(2)) u_far_slice (
        .clk         (clk_core),
        .rst         (rst_core),
        .in_valid    (slice_valid),
        .in_ready    (slice_ready),
        .in_data     (slice_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    ({out_marker, out_uplink, out_epoch, out_len, out_mty,
                       out_eop, out_sop, out_data}),
        .spare_valid (),
        .spare_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

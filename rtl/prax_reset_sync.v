// ----------------------------------------------------------------------
// prax_reset_sync.v    Reset synchronizer, both edges synchronized
// ----------------------------------------------------------------------

module prax_reset_sync (
    input  wire clk,
    input  wire reset_n_pin,
    input  wire test_mode,
    input  wire enter,
    output wire reset_request,
    output wire reset_out
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        stage_1 <= ~reset_n_pin;
        stage_2 <= stage_1;
    end

    // The domain enters reset only once enter confirms the request, so
    // that a neighbour can stop taking transfers first. Release is not
    // held back.
    assign reset_request = test_mode ? ~reset_n_pin : stage_2;

    // Test mode hands reset control straight to the pin for scan
    assign reset_out = test_mode ? ~reset_n_pin : stage_2 & enter;

endmodule

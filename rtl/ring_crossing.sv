// Toggle handshakes that carry the configuration and committed ego-motion to the core and the status events back to the ring.
module ring_crossing
    import road_refiner_pkg::*;
(
    // RING SIDE
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  config_t                configuration,
    input  ego_motion_t            ego_shadow,
    input  logic                   commit_request,
    output logic                   commit_pending,
    output logic [STATUS_BITS-1:0] status_events,

    // CORE SIDE
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   scan_en,
    input  logic                   test_mode,
    output config_t                cfg,
    output logic                   cfg_valid,
    output ego_motion_t            ego,
    output logic                   ego_commit,
    input  logic                   event_pixel_too_soon,
    input  logic                   event_line_length,
    input  logic                   event_line_blanking,
    input  logic                   event_short_frame,
    input  logic                   event_long_frame,
    input  logic                   event_map_overrun,
    input  logic                   event_stream_cut,
    input  logic                   event_no_motion,
    input  logic                   event_pass_skipped
);

    localparam int CORE_EVENTS = 9;        // STATUS bits 0 to 7, then PASS_SKIPPED

    // Ring side
    logic                   config_request;
    logic                   config_acknowledge_ring;
    logic                   config_idle;
    logic                   config_hold_clk;
    config_t                config_hold;
    logic                   ego_request;
    logic                   ego_acknowledge_ring;
    ego_motion_t            ego_hold;
    logic                   commit_marker;         // the hold carries a commit not yet taken
    logic                   commit_in_flight;
    logic                   core_ready_ring;
    logic                   status_request_ring;
    logic                   status_acknowledge;
    logic                   status_take;

    // Core side
    logic [4:0]             settle_count;
    logic                   core_ready;
    logic                   config_request_core;
    logic                   config_acknowledge;
    logic                   config_take;
    logic                   cfg_clk;
    logic                   ego_request_core;
    logic                   ego_acknowledge;
    logic                   ego_take;
    logic                   ego_clk;
    logic [CORE_EVENTS-1:0] core_event_set;
    logic [CORE_EVENTS-1:0] status_pending;
    logic [CORE_EVENTS-1:0] status_hold;
    logic                   status_request;
    logic                   status_acknowledge_core;
    logic                   status_send;

    // RING-SIDE RESET
    // Both handshakes into the core reset with the core side and run on through a ring
    // reset, so that a ring reset never changes data that the core may be taking. Their
    // ring-side halves leave that reset on ring_clk.
    logic handshake_rst_n;

    reset_sync u_handshake_reset_sync (
        .clk        (ring_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (handshake_rst_n)
    );

    // CONFIGURATION HOLD
    // Reloaded and sent again whenever the core has acknowledged the last copy.
    assign config_idle = config_request == config_acknowledge_ring;

    clock_gate u_config_hold_gate (
        .clk       (ring_clk),
        .enable    (config_idle),
        .scan_en   (scan_en),
        .gated_clk (config_hold_clk)
    );

    // The hold resets with the handshake, while the core takes nothing, so that its
    // scan flops need no constant reset; it reloads on the first ring edge after.
    always_ff @(posedge config_hold_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            config_hold <= '0;
        end else begin
            config_hold <= configuration;
        end
    end

    always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            config_request <= 1'b0;
        end else if (config_idle) begin
            config_request <= ~config_request;
        end
    end

    bit_sync u_config_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_rst_n),
        .async_in (config_acknowledge),
        .sync_out (config_acknowledge_ring)
    );

    // EGO-MOTION COMMIT
    // While the core is in reset or has not yet finished its wait, a commit counts as
    // pending and is dropped. A commit in flight when the core is reset is lost; one in
    // flight at a ring reset is delivered.
    assign commit_in_flight = ego_request != ego_acknowledge_ring;
    assign commit_pending = commit_in_flight | ~core_ready_ring;

    always_ff @(posedge ring_clk) begin
        if (commit_request) begin
            ego_hold <= ego_shadow;
        end
    end

    always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            ego_request <= 1'b0;
            commit_marker <= 1'b0;
        end else if (commit_request) begin
            ego_request <= ~ego_request;
            commit_marker <= 1'b1;
        end else if (!commit_in_flight || !core_ready_ring) begin
            commit_marker <= 1'b0;
        end
    end

    bit_sync u_core_ready_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_rst_n),
        .async_in (core_ready),
        .sync_out (core_ready_ring)
    );

    bit_sync u_ego_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_rst_n),
        .async_in (ego_acknowledge),
        .sync_out (ego_acknowledge_ring)
    );

    // STATUS EVENTS IN
    bit_sync u_status_request_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (status_request),
        .sync_out (status_request_ring)
    );

    assign status_take = status_request_ring != status_acknowledge;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_acknowledge <= 1'b0;
        end else if (status_take) begin
            status_acknowledge <= status_request_ring;
        end
    end

    // COMMIT_DROPPED is set on the ring side.
    always_comb begin
        status_events = '0;
        if (status_take) begin
            status_events[STATUS_NO_MOTION:STATUS_PIXEL_TOO_SOON] = status_hold[7:0];
            status_events[STATUS_PASS_SKIPPED] = status_hold[8];
        end
    end

    // READY AFTER RESET
    // The core side waits 32 cycles (about six ring cycles) after its reset before it
    // acts on any handshake. The ring side leaves the same reset on ring_clk, and its
    // first request then carries a hold loaded after the release.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            settle_count <= '0;
            core_ready <= 1'b0;
        end else if (!core_ready) begin
            settle_count <= settle_count + 5'd1;
            core_ready <= &settle_count;
        end
    end

    // CONFIGURATION
    bit_sync u_config_request_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (config_request),
        .sync_out (config_request_core)
    );

    assign config_take = core_ready && config_request_core != config_acknowledge;

    clock_gate u_config_gate (
        .clk       (core_clk),
        .enable    (config_take),
        .scan_en   (scan_en),
        .gated_clk (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg <= CONFIG_DEFAULT;
        end else begin
            cfg <= config_hold;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_acknowledge <= 1'b0;
            cfg_valid <= 1'b0;
        end else if (config_take) begin
            config_acknowledge <= config_request_core;
            cfg_valid <= 1'b1;
        end
    end

    // EGO-MOTION
    bit_sync u_ego_request_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (ego_request),
        .sync_out (ego_request_core)
    );

    assign ego_take = core_ready && ego_request_core != ego_acknowledge;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ego_acknowledge <= 1'b0;
            ego_commit <= 1'b0;
        end else begin
            ego_commit <= ego_take & commit_marker;
            if (ego_take) begin
                ego_acknowledge <= ego_request_core;
            end
        end
    end

    // The marker is steady whenever ego_take is high, as for ego_commit above.
    clock_gate u_ego_gate (
        .clk       (core_clk),
        .enable    (ego_take & commit_marker),
        .scan_en   (scan_en),
        .gated_clk (ego_clk)
    );

    always_ff @(posedge ego_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ego <= '0;
        end else begin
            ego <= ego_hold;
        end
    end

    // STATUS EVENTS OUT
    // Events keep collecting while a set is in flight and go with the next one.
    assign core_event_set = {
        event_pass_skipped,
        event_no_motion,
        event_stream_cut,
        event_map_overrun,
        event_long_frame,
        event_short_frame,
        event_line_blanking,
        event_line_length,
        event_pixel_too_soon
    };

    bit_sync u_status_acknowledge_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (status_acknowledge),
        .sync_out (status_acknowledge_core)
    );

    assign status_send = core_ready && status_request == status_acknowledge_core && status_pending != '0;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_pending <= '0;
            status_hold <= '0;
            status_request <= 1'b0;
        end else if (status_send) begin
            status_pending <= core_event_set;
            status_hold <= status_pending;
            status_request <= ~status_request;
        end else begin
            status_pending <= status_pending | core_event_set;
        end
    end

    // RULES
    // The core takes held data only while it is steady.
    assert property (@(posedge core_clk) disable iff (test_mode || !core_rst_n) config_take |-> $stable(config_hold))
        else $error("config_hold changed while the core took it");
    assert property (@(posedge core_clk) disable iff (test_mode || !core_rst_n)
        ego_take |-> $stable(commit_marker) && (!commit_marker || $stable(ego_hold)))
        else $error("commit_marker or ego_hold changed while the core took it");

endmodule

// AHB-Lite registers on clk_fab with a request and acknowledge bridge to the core registers.
module hce_csr #(
    parameter int CONTEXT_BANKS = 8
) (
    input  logic         clk_fab,
    input  logic         reset_fab,
    input  logic         reset_fab_sampled,   // gates hreadyout
    input  logic         clk_core,
    input  logic         reset_core,
    input  logic         scan_en,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   ahb_htrans,         // IDLE and BUSY get the same OKAY
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   ahb_hburst,         // every beat is a single access
    input  logic [3:0]   ahb_hprot,          // no protection levels
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,
    input  logic         core_active,
    output logic         invalidate_valid,
    output logic [10:0]  invalidate_stream,
    output logic         invalidate_all,
    input  logic [9:0]   count_events,
    input  logic [7:0]   tx_credits,
    input  logic [7:0]   undo_occupancy,
    input  logic [7:0]   release_occupancy,
    input  logic         restoring
);

    // REGISTER MAP
    localparam logic [11:0] ID_OFFSET             = 12'h000;
    localparam logic [11:0] CONFIG_OFFSET         = 12'h004;
    localparam logic [11:0] STATUS_OFFSET         = 12'h008;
    localparam logic [11:0] SCRATCH_OFFSET        = 12'h00C;
    localparam logic [11:0] CORE_OFFSET           = 12'h100;
    localparam logic [11:0] INVALIDATE_OFFSET     = 12'h100;
    localparam logic [11:0] INVALIDATE_ALL_OFFSET = 12'h104;
    localparam logic [11:0] SNAPSHOT_OFFSET       = 12'h108;
    localparam logic [11:0] CORE_STATUS_OFFSET    = 12'h10C;
    localparam logic [11:0] COUNTER_OFFSET        = 12'h200;
    localparam int          COUNTERS              = 10;

    localparam logic [31:0] ID_VALUE     = 32'h4843_4501;
    localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd20, 8'd8, 4'd0, 4'(CONTEXT_BANKS)};

    // BRIDGE SIGNALS
    logic        request;                    // fab to core level
    logic [7:0]  request_address;            // byte offset bits [9:2]
    logic        request_write;
    logic [10:0] request_data;               // only INVALIDATE takes data
    logic        request_seen;
    logic        acknowledge;                // core to fab level
    logic [31:0] acknowledge_data;
    logic        acknowledge_seen;
    logic        core_active_seen;

    // CROSSING SYNCHRONIZERS
    hce_sync request_sync (
        .clk      (clk_core),
        .reset    (reset_core),
        .data_in  (request),
        .data_out (request_seen)
    );

    hce_sync acknowledge_sync (
        .clk      (clk_fab),
        .reset    (reset_fab),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    hce_sync core_active_sync (
        .clk      (clk_fab),
        .reset    (reset_fab),
        .data_in  (core_active),
        .data_out (core_active_seen)
    );

    // FAB SIDE SETTLING
    // The fab reset clears both fab synchronizers, so their outputs show the
    // core side only two cycles after it. Core accesses wait for that, so a
    // stale acknowledge from before the reset is seen and waited out.
    logic [1:0] settle;
    logic       settled;

    always_ff @(posedge clk_fab) begin
        if (reset_fab) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign settled = settle[1];

    // ADDRESS PHASE DECODE
    logic transfer;
    logic fab_register;
    logic counter_register;
    logic core_register;
    logic refused;

    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign fab_register = ahb_haddr[11:4] == ID_OFFSET[11:4] && ahb_haddr[1:0] == 2'b00;
    assign counter_register = ahb_haddr[11:8] == COUNTER_OFFSET[11:8] && ahb_haddr[7:3] < 5'(COUNTERS) && ahb_haddr[1:0] == 2'b00;
    assign core_register = (ahb_haddr[11:4] == CORE_OFFSET[11:4] && ahb_haddr[1:0] == 2'b00) || counter_register;
    assign refused = ahb_hsize != 3'd2 || !(fab_register || core_register) || (core_register && settled && !core_active_seen);

    // FAB REGISTERS
    logic        scratch_write;              // data phase of a SCRATCH write
    logic        scratch_clock;
    logic [31:0] scratch;
    logic [31:0] fab_read_value;

    // A SCRATCH write in its data phase lands on the same edge as this read,
    // so the read takes the write data.
    always_comb begin
        case (ahb_haddr[3:2])
            ID_OFFSET[3:2]:      fab_read_value = ID_VALUE;
            CONFIG_OFFSET[3:2]:  fab_read_value = CONFIG_VALUE;
            STATUS_OFFSET[3:2]:  fab_read_value = {31'd0, core_active_seen};
            SCRATCH_OFFSET[3:2]: fab_read_value = scratch_write ? ahb_hwdata : scratch;
        endcase
    end

    hce_clock_gate scratch_gate (
        .clk         (clk_fab),
        .enable      (scratch_write | reset_fab),
        .test_enable (scan_en),
        .gated_clk   (scratch_clock)
    );

    always_ff @(posedge scratch_clock) begin
        if (reset_fab) begin
            scratch <= '0;
        end else begin
            scratch <= ahb_hwdata;
        end
    end

    // FAB STATE MACHINE
    typedef enum logic [1:0] {
        FAB_READY,                           // hreadyout is 1
        FAB_ERROR,                           // first cycle of an ERROR response
        FAB_CAPTURE,                         // core access waiting to raise the request
        FAB_REQUEST                          // request raised, waiting for the acknowledge
    } fab_state_t;

    fab_state_t fab_state;
    logic       ready;                       // hreadyout before the reset gate

    always_ff @(posedge clk_fab) begin
        if (reset_fab) begin
            fab_state     <= FAB_READY;
            ready         <= 1'b1;
            ahb_hresp     <= 1'b0;
            ahb_hrdata    <= '0;
            scratch_write <= 1'b0;
            request       <= 1'b0;
        end else begin
            scratch_write <= 1'b0;

            case (fab_state)
                FAB_READY: begin
                    ahb_hresp <= 1'b0;
                    if (transfer) begin
                        if (refused) begin
                            ready     <= 1'b0;
                            ahb_hresp <= 1'b1;
                            fab_state <= FAB_ERROR;
                        end else if (core_register) begin
                            ready     <= 1'b0;
                            fab_state <= FAB_CAPTURE;
                        end else if (ahb_hwrite) begin
                            scratch_write <= ahb_haddr[3:2] == SCRATCH_OFFSET[3:2];
                        end else begin
                            ahb_hrdata <= fab_read_value;
                        end
                    end
                end

                FAB_ERROR: begin
                    ready     <= 1'b1;
                    fab_state <= FAB_READY;
                end

                FAB_CAPTURE: begin
                    if (settled && !core_active_seen) begin
                        ahb_hresp <= 1'b1;
                        fab_state <= FAB_ERROR;
                    end else if (settled && !acknowledge_seen) begin
                        request   <= 1'b1;
                        fab_state <= FAB_REQUEST;
                    end
                end

                FAB_REQUEST: begin
                    if (!core_active_seen) begin
                        request   <= 1'b0;
                        ahb_hresp <= 1'b1;
                        fab_state <= FAB_ERROR;
                    end else if (acknowledge_seen) begin
                        request <= 1'b0;
                        ready   <= 1'b1;
                        if (!request_write) begin
                            ahb_hrdata <= acknowledge_data;
                        end
                        fab_state <= FAB_READY;
                    end
                end
            endcase
        end
    end

    // No transfer is taken while the fab side is in reset, so the bus waits.
    assign ahb_hreadyout = ready & ~reset_fab_sampled;

    // REQUEST CONTENTS
    // These have no reset, so a fab reset cannot change them under a request
    // that the core side may still be acting on.
    always_ff @(posedge clk_fab) begin
        if (fab_state == FAB_READY && transfer && core_register) begin
            request_address <= ahb_haddr[9:2];
            request_write   <= ahb_hwrite;
        end

        if (fab_state == FAB_CAPTURE) begin
            request_data <= ahb_hwdata[10:0];
        end
    end

    // COUNTERS
    logic [COUNTERS-1:0]       events;
    logic [COUNTERS-1:0][47:0] counter;
    logic [COUNTERS-1:0][47:0] snapshot;
    logic                      snapshot_load;
    logic                      snapshot_clock;

    // Events come from both lanes, so they are registered before the adders.
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            events <= '0;
        end else begin
            events <= count_events;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int n = 0; n < COUNTERS; n++) begin
            if (reset_core) begin
                counter[n] <= '0;
            end else if (events[n]) begin
                counter[n] <= counter[n] + 48'd1;
            end
        end
    end

    hce_clock_gate snapshot_gate (
        .clk         (clk_core),
        .enable      (snapshot_load | reset_core),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        for (int n = 0; n < COUNTERS; n++) begin
            if (reset_core) begin
                snapshot[n] <= '0;
            end else begin
                snapshot[n] <= counter[n];
            end
        end
    end

    // CORE READ DATA
    logic [31:0] core_read_value;
    logic [47:0] snapshot_word;

    always_comb begin
        core_read_value = '0;
        snapshot_word = '0;
        if (request_address == CORE_STATUS_OFFSET[9:2]) begin
            core_read_value = {7'd0, restoring, release_occupancy, undo_occupancy, tx_credits};
        end
        for (int n = 0; n < COUNTERS; n++) begin
            snapshot_word = snapshot[n];
            if (request_address == COUNTER_OFFSET[9:2] + 8'(2 * n)) begin
                core_read_value = snapshot_word[31:0];
            end
            if (request_address == COUNTER_OFFSET[9:2] + 8'(2 * n + 1)) begin
                core_read_value = {16'd0, snapshot_word[47:32]};
            end
        end
    end

    // CORE STATE MACHINE
    typedef enum logic [1:0] {
        CORE_DRAIN,                          // after reset: wait for the core and a low request
        CORE_IDLE,
        CORE_PERFORM,                        // write strobes are applied in this cycle
        CORE_ACKNOWLEDGE                     // acknowledge raised, waiting for a low request
    } core_state_t;

    core_state_t core_state;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            core_state       <= CORE_DRAIN;
            acknowledge      <= 1'b0;
            invalidate_valid <= 1'b0;
            invalidate_all   <= 1'b0;
            snapshot_load    <= 1'b0;
        end else begin
            invalidate_valid <= 1'b0;
            invalidate_all   <= 1'b0;
            snapshot_load    <= 1'b0;

            case (core_state)
                CORE_DRAIN: begin
                    if (core_active && !request_seen) begin
                        core_state <= CORE_IDLE;
                    end
                end

                CORE_IDLE: begin
                    if (request_seen) begin
                        invalidate_valid <= request_write && request_address == INVALIDATE_OFFSET[9:2];
                        invalidate_all   <= request_write && request_address == INVALIDATE_ALL_OFFSET[9:2];
                        snapshot_load    <= request_write && request_address == SNAPSHOT_OFFSET[9:2];
                        core_state       <= CORE_PERFORM;
                    end
                end

                CORE_PERFORM: begin
                    acknowledge <= 1'b1;
                    core_state  <= CORE_ACKNOWLEDGE;
                end

                CORE_ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        core_state  <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Qualified by invalidate_valid and by the acknowledge, so no reset.
    always_ff @(posedge clk_core) begin
        if (core_state == CORE_IDLE && request_seen) begin
            invalidate_stream <= request_data;
            acknowledge_data  <= core_read_value;
        end
    end

endmodule

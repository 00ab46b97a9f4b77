// RX unpack, one header a cycle from the head flit.
module hce_rx_unpack (
    input  logic         clk,
    input  logic         reset,
    input  logic         head_present,
    input  logic [255:0] head_flit,
    input  logic [7:0]   head_kinds,
    input  logic [4:0]   head_tag,
    input  logic         head_judged,
    input  logic         head_cancel,
    input  logic         flit_stall,
    input  logic         verdict_bad,
    input  logic         swept,
    input  logic         restoring,
    input  logic [4:0]   undo_occupancy,
    input  logic [4:0]   release_occupancy,
    input  logic         loop_valid,
    input  logic         write_valid,
    output logic         head_free,
    output logic         header_valid,
    output logic         header_full,
    output logic [10:0]  header_stream,
    output logic [2:0]   header_epoch,
    output logic [4:0]   header_tag,
    output logic         header_judged,
    output logic [63:0]  header_low,        // short lane, or header bits [63:0]
    output logic [63:0]  header_high        // header bits [127:64]
);

    localparam logic [4:0] BUFFER_DEPTH = 5'd20;

    // LANE DECODE

    logic [63:0] lane [4];
    logic [1:0]  kind [4];
    logic [1:0]  position;
    logic [63:0] current;
    logic        short_here;
    logic        full_here;
    logic [2:0]  next_position;
    logic [1:0]  next_kind;
    logic        next_starts;

    for (genvar i = 0; i < 4; i++) begin : gen_lane
        assign lane[i] = head_flit[64 * i +: 64];
        assign kind[i] = head_kinds[2 * i +: 2];
    end

    assign current = lane[position];
    assign short_here = kind[position] == 2'b01;
    assign full_here = (kind[position] == 2'b10) & ~position[1];

    // A flit ends at an empty or reserved lane, or at a descriptor in lane 2 or 3.
    assign next_position = {1'b0, position} + (full_here ? 3'd3 : 3'd1);
    assign next_kind = kind[next_position[1:0]];
    assign next_starts = ~next_position[2]
                       & ((next_kind == 2'b01) | ((next_kind == 2'b10) & ~next_position[1]));

    // RESERVATION

    // Space is reserved for every header between unpack and write-back, so a
    // header that has issued always finds its undo and release entries.
    logic [1:0] in_flight;
    logic [4:0] undo_reserved;
    logic [4:0] release_reserved;
    logic       room;
    logic       go;
    logic       issue;

    assign in_flight = {1'b0, header_valid} + {1'b0, loop_valid} + {1'b0, write_valid};
    assign undo_reserved = undo_occupancy + {3'd0, in_flight};
    assign release_reserved = release_occupancy + {3'd0, in_flight};
    assign room = (undo_reserved < BUFFER_DEPTH) & (release_reserved < BUFFER_DEPTH);

    assign go = head_present & swept & ~restoring & ~flit_stall & ~verdict_bad & room;
    assign issue = go & (short_here | full_here);
    assign head_free = go & (~(short_here | full_here) | ~next_starts);

    // LANE POSITION

    always_ff @(posedge clk) begin
        if (reset || head_cancel || head_free) begin
            position <= 2'd0;
        end else if (issue) begin
            position <= next_position[1:0];
        end
    end

    // UNPACK REGISTER

    always_ff @(posedge clk) begin
        if (reset) begin
            header_valid <= 1'b0;
        end else begin
            header_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        header_full <= full_here;
        header_stream <= current[61:51];
        header_epoch <= current[50:48];
        header_tag <= head_tag;
        header_judged <= head_judged;
        header_low <= full_here ? (position[0] ? lane[2] : lane[1]) : current;
        header_high <= position[0] ? lane[3] : lane[2];
    end

endmodule

`timescale 1ns/1ps

package hce_tb_pkg;

  localparam int CONTEXT_COUNT = 1024;
  localparam int STREAM_COUNT = 2048;
  localparam longint TIME_UNKNOWN = 64'h7fff_ffff_ffff_ffff;

  typedef struct packed {
    logic        valid;
    logic [2:0]  epoch;
    logic [15:0] base_sequence;
    logic [43:0] base_line;
  } context_t;

  typedef enum int {
    CHOICE_SHORT,
    CHOICE_FULL,
    CHOICE_EITHER
  } choice_t;

  // HEADER FIELDS
  function automatic logic [31:0] command_of(logic [127:0] header);
    return header[127:96];
  endfunction

  function automatic logic [15:0] sequence_of(logic [127:0] header);
    return header[95:80];
  endfunction

  function automatic logic [43:0] line_of(logic [127:0] header);
    return header[79:36];
  endfunction

  function automatic logic [35:0] extension_of(logic [127:0] header);
    return header[35:0];
  endfunction

  function automatic logic [127:0] make_header(logic [31:0] command, logic [15:0] sequence_number,
                                               logic [43:0] line, logic [35:0] extension);
    return {command, sequence_number, line, extension};
  endfunction

  function automatic bit has_context(int stream);
    return stream < CONTEXT_COUNT;
  endfunction

  // LANES
  function automatic logic [63:0] short_lane(logic [10:0] stream, logic [2:0] epoch,
                                             logic [15:0] sequence_delta, logic [43:0] line_delta,
                                             logic [31:0] command);
    logic [15:0] delta_code;
    delta_code = sequence_delta - 16'd1;
    return {2'b01, stream, epoch, delta_code[3:0], line_delta[11:0], command};
  endfunction

  function automatic logic [63:0] descriptor_lane(logic [10:0] stream, logic [2:0] epoch);
    return {2'b10, stream, epoch, 48'd0};
  endfunction

  function automatic bit deltas_fit(context_t state, logic [127:0] header);
    logic [15:0] sequence_delta;
    logic [43:0] line_delta;
    sequence_delta = sequence_of(header) - state.base_sequence;
    line_delta = line_of(header) - state.base_line;
    if (sequence_delta < 16'd1 || sequence_delta > 16'd16) begin
      return 0;
    end
    return $signed(line_delta) >= -44'sd2048 && $signed(line_delta) <= 44'sd2047;
  endfunction

  // ONE FLIT AS SENT OR DELIVERED
  class FlitRecord;
    logic [255:0] data;
    int           serial;
    int           attempts;
    longint       present_edge;
    longint       due_edge;
    int           source_streams[$];
    logic [127:0] source_headers[$];

    function new(logic [255:0] data, int serial);
      this.data = data;
      this.serial = serial;
      this.attempts = 0;
    endfunction
  endclass

  // COMPRESSOR
  // A refresh-bit set whose landing cycle is not known is kept pending for
  // its stream. A header that may have reached the decision stage after it
  // may go either way, and the model follows what the design chose there.
  // Once a header was accepted after the set's AHB response (its end), the
  // set has landed: the header must go full unless a full header in the
  // window may already have taken the set.
  class TxModel;
    context_t contexts[CONTEXT_COUNT];
    bit       refresh[CONTEXT_COUNT];
    longint   event_start[$];
    longint   event_end[$];
    int       event_stream[$];
    int       cursor[CONTEXT_COUNT];
    int       pending[CONTEXT_COUNT][$];
    bit       pending_maybe[CONTEXT_COUNT][$];
    int       generation;
    int       lead;
    bit       last_own_full;

    function new(int lead);
      this.lead = lead;
      this.generation = 0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < CONTEXT_COUNT; s++) begin
        contexts[s] = '0;
        refresh[s] = 1'b1;
        cursor[s] = 0;
        pending[s].delete();
        pending_maybe[s].delete();
      end
      event_start.delete();
      event_end.delete();
      event_stream.delete();
      generation++;
    endfunction

    function void set_all();
      for (int s = 0; s < CONTEXT_COUNT; s++) begin
        refresh[s] = 1'b1;
      end
    endfunction

    // A stream of -1 stands for every stream.
    function int open_event(int stream, longint start);
      event_start.push_back(start);
      event_end.push_back(TIME_UNKNOWN);
      event_stream.push_back(stream);
      return event_start.size() - 1;
    endfunction

    function void close_event(int index, int event_generation, longint finish);
      if (event_generation == generation && index >= 0 && index < event_end.size()) begin
        event_end[index] = finish;
      end
    endfunction

    function void activate(int stream, longint accept_edge);
      while (cursor[stream] < event_start.size() && event_start[cursor[stream]] <= accept_edge + longint'(lead)) begin
        if (event_stream[cursor[stream]] < 0 || event_stream[cursor[stream]] == stream) begin
          pending[stream].push_back(cursor[stream]);
          pending_maybe[stream].push_back(1'b0);
        end
        cursor[stream]++;
      end
    endfunction

    function bit must_go_full(int stream, logic [127:0] header);
      if (!has_context(stream)) begin
        return 1;
      end
      return !contexts[stream].valid || refresh[stream] || !deltas_fit(contexts[stream], header)
             || extension_of(header) != 36'd0;
    endfunction

    function choice_t choose(int stream, logic [127:0] header, longint accept_edge);
      last_own_full = must_go_full(stream, header);
      if (!has_context(stream)) begin
        return CHOICE_FULL;
      end
      activate(stream, accept_edge);
      if (last_own_full) begin
        return CHOICE_FULL;
      end
      if (pending[stream].size() == 0) begin
        return CHOICE_SHORT;
      end
      foreach (pending[stream][i]) begin
        if (accept_edge > event_end[pending[stream][i]] && !pending_maybe[stream][i]) begin
          return CHOICE_FULL;
        end
      end
      return CHOICE_EITHER;
    endfunction

    function string describe(int stream);
      string text;
      if (!has_context(stream)) begin
        return "no context";
      end
      text = $sformatf("refresh %0d", refresh[stream]);
      foreach (pending[stream][i]) begin
        text = {text, $sformatf(", set pending from %0d to %0d", event_start[pending[stream][i]],
                                event_end[pending[stream][i]])};
        if (pending_maybe[stream][i]) begin
          text = {text, " maybe taken"};
        end
      end
      return text;
    endfunction

    function void lanes(int stream, logic [127:0] header, bit full, output logic [63:0] first,
                        output logic [63:0] second, output logic [63:0] third);
      context_t state;
      state = has_context(stream) ? contexts[stream] : '0;
      second = header[63:0];
      third = header[127:64];
      if (full) begin
        first = descriptor_lane(11'(stream), has_context(stream) ? state.epoch + 3'd1 : 3'd0);
      end else begin
        first = short_lane(11'(stream), state.epoch, sequence_of(header) - state.base_sequence,
                           line_of(header) - state.base_line, command_of(header));
      end
    endfunction

    // Call after choose() for the same header.
    function void commit(int stream, logic [127:0] header, longint accept_edge, bit full);
      bit explained;
      int open_sets;
      if (!has_context(stream)) begin
        return;
      end

      // Sets that have landed for sure are taken by a full header, and were
      // taken earlier when the header goes short.
      explained = last_own_full;
      for (int i = pending[stream].size() - 1; i >= 0; i--) begin
        if (accept_edge > event_end[pending[stream][i]]) begin
          pending[stream].delete(i);
          pending_maybe[stream].delete(i);
          explained = 1'b1;
        end
      end

      // A full header with no other cause took the only set still open.
      if (full) begin
        open_sets = pending[stream].size();
        if (!explained && open_sets == 1) begin
          pending[stream].delete();
          pending_maybe[stream].delete();
        end
        foreach (pending_maybe[stream][i]) begin
          pending_maybe[stream][i] = 1'b1;
        end
        refresh[stream] = 1'b0;
        contexts[stream] = {1'b1, contexts[stream].epoch + 3'd1, sequence_of(header), line_of(header)};
      end else begin
        contexts[stream] = {1'b1, contexts[stream].epoch, sequence_of(header), line_of(header)};
      end
    endfunction

    // Deterministic encode for a compressor whose refresh bits are all certain.
    function bit encode(int stream, logic [127:0] header, output logic [63:0] first,
                        output logic [63:0] second, output logic [63:0] third);
      bit full;
      full = must_go_full(stream, header);
      lanes(stream, header, full, first, second, third);
      last_own_full = full;
      commit(stream, header, 0, full);
      return full;
    endfunction
  endclass

  // DECOMPRESSOR
  class RxModel;
    context_t contexts[CONTEXT_COUNT];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < CONTEXT_COUNT; s++) begin
        contexts[s] = '0;
      end
    endfunction

    // Returns 0 when the short header is dropped.
    function bit rebuild_short(logic [63:0] lane, output logic [10:0] stream, output logic [127:0] header);
      context_t    state;
      logic [15:0] sequence_number;
      logic [43:0] line;
      stream = lane[61:51];
      header = '0;
      if (!has_context(int'(stream))) begin
        return 0;
      end
      state = contexts[stream];
      if (!state.valid || state.epoch != lane[50:48]) begin
        return 0;
      end
      sequence_number = state.base_sequence + 16'(lane[47:44]) + 16'd1;
      line = state.base_line + {{32{lane[43]}}, lane[43:32]};
      header = make_header(lane[31:0], sequence_number, line, 36'd0);
      contexts[stream] = {1'b1, state.epoch, sequence_number, line};
      return 1;
    endfunction

    function void take_full(logic [63:0] descriptor, logic [127:0] header);
      logic [10:0] stream;
      stream = descriptor[61:51];
      if (has_context(int'(stream))) begin
        contexts[stream] = {1'b1, descriptor[50:48], sequence_of(header), line_of(header)};
      end
    endfunction
  endclass

endpackage

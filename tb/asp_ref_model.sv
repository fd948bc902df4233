// ----------------------------------------------------------------------
// asp_ref_model.sv  Transaction-level reference model of the buffer
// ----------------------------------------------------------------------

package asp_ref_model;

  import aspidiske_pkg::*;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int VERDICT_DROP    = 0;
  localparam int VERDICT_KEEP    = 1;
  localparam int VERDICT_UNKNOWN = 2;

  localparam int FLAG_CLEAR   = 0;
  localparam int FLAG_SET     = 1;
  localparam int FLAG_UNKNOWN = 2;

  // Cells a port can hold once dequeued: the 4-cell input buffer, the
  // 16-cell crossing FIFO, the gearbox and the output beat, with margin.
  localparam int PORT_HOLD_CELLS = 24;

  // ------------------------------------------------------------------
  // Packet
  // ------------------------------------------------------------------

  class asp_packet;

    int          id;
    int          queue;
    int          port;
    int          local_queue;
    int          hash;
    int          cells;
    int          last_bytes;
    logic [7:0]  data[];
    logic [5:0]  bytes_field[];

    // Ingress timing, set by the driver
    int          gap_before;
    int          cell_gap;
    longint      first_cycle;
    realtime     first_time;
    bit          optional;

    // Admission outcome
    int          verdict = VERDICT_UNKNOWN;
    int          stored;
    bit          trunc;
    bit          losable;
    bit          decided;

    // Delivery
    int          cells_out;
    realtime     first_beat_time;
    realtime     last_beat_time;

    function new(int id, int queue, int cells, int last_bytes, int hash, int seq);
      this.id          = id;
      this.queue       = queue;
      this.port        = queue / QUEUES_PER_PORT;
      this.local_queue = queue % QUEUES_PER_PORT;
      this.cells       = cells;
      this.last_bytes  = last_bytes;
      this.hash        = hash;
      gap_before       = 0;
      cell_gap         = 0;
      first_cycle      = -1;
      first_time       = 0;
      optional         = 0;
      stored           = 0;
      trunc            = 0;
      losable          = 0;
      decided          = 0;
      cells_out        = 0;
      first_beat_time  = 0;
      last_beat_time   = 0;
      data             = new[cells * CELL_BYTES];
      bytes_field      = new[cells];
      foreach (data[i]) begin
        data[i] = 8'($urandom);
      end

      // Byte 0 names the local queue and the packet number, so that a frame
      // can be matched to its queue from its first beat.
      data[0] = {4'(local_queue), 4'(seq)};
      for (int c = 0; c < cells; c++) begin
        bytes_field[c] = 6'd32;
      end
      bytes_field[cells-1] = 6'(last_bytes);
    endfunction

    // Valid bytes of cell c as offered
    function int cell_bytes(int c);
      if (c < cells - 1) begin
        return CELL_BYTES;
      end
      return last_bytes;
    endfunction

    // Valid bytes of cell c as stored and sent
    function int sent_bytes(int c);
      if (trunc) begin
        return CELL_BYTES;
      end
      return cell_bytes(c);
    endfunction

    function longint total_bytes();
      return longint'(CELL_BYTES) * (cells - 1) + last_bytes;
    endfunction

    function longint stored_bytes();
      longint sum = 0;
      for (int c = 0; c < stored; c++) begin
        sum += sent_bytes(c);
      end
      return sum;
    endfunction

    function int beats_of_cell(int c);
      return (sent_bytes(c) + 7) / 8;
    endfunction

    function logic [7:0] keep_of(int c, int b);
      int valid = sent_bytes(c) - 8 * b;
      if (valid >= 8) begin
        return 8'hFF;
      end
      return 8'((1 << valid) - 1);
    endfunction

    function logic [63:0] word_of(int c, int b);
      logic [63:0] word;
      for (int i = 0; i < 8; i++) begin
        word[8*i +: 8] = data[c * CELL_BYTES + 8 * b + i];
      end
      return word;
    endfunction

    function logic [CELL_BITS-1:0] cell_of(int c);
      logic [CELL_BITS-1:0] bits;
      for (int i = 0; i < CELL_BYTES; i++) begin
        bits[8*i +: 8] = data[c * CELL_BYTES + i];
      end
      return bits;
    endfunction

    function string describe();
      return $sformatf("packet %0d (queue %0d, %0d cells, last %0d bytes, hash %0d)",
                       id, queue, cells, last_bytes, hash);
    endfunction

  endclass

  // ------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------

  class asp_model;

    // Top registers as the model believes them
    bit          flow_enable;
    int          max_cells;
    int          resume_mark;
    int          exponent[QUEUES];
    int          flag[FLOWS];

    // Queue state; admitted_low and admitted_high differ by undecided packets
    longint      admitted_low[QUEUES];
    longint      admitted_high[QUEUES];
    longint      cells_gone[QUEUES];
    bit          frozen[PORTS];
    bit          lossy[PORTS];
    asp_packet   queued[QUEUES][$];
    int          next_seq[QUEUES];
    int          next_id;

    // Counters
    longint      tx_packets[QUEUES];
    longint      tx_bytes[QUEUES];
    longint      drop_packets[QUEUES];
    longint      drop_bytes[QUEUES];
    longint      admit_drops;

    // Frame in progress at each tool port
    asp_packet   current[PORTS];
    int          current_cell[PORTS];
    int          current_beat[PORTS];
    bit          skipping[PORTS];
    bit          closing[PORTS];
    bit          presented_left[PORTS];
    bit          closing_frame[PORTS];

    bit          verbose;

    // Results
    int          errors;
    int          kept_packets;
    int          dropped_packets;
    int          unknown_packets;
    int          lost_packets;
    int          frames_checked;

    function new();
      next_id         = 0;
      verbose         = 0;
      errors          = 0;
      kept_packets    = 0;
      dropped_packets = 0;
      unknown_packets = 0;
      lost_packets    = 0;
      frames_checked  = 0;
      foreach (next_seq[q]) begin
        next_seq[q] = 0;
      end
      foreach (frozen[p]) begin
        frozen[p]         = 0;
        closing[p]        = 0;
        skipping[p]       = 0;
        presented_left[p] = 0;
        closing_frame[p]  = 0;
        current_cell[p]   = 0;
        current_beat[p]   = 0;
      end
      reset_all();
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH FAIL: %s", text);
    endfunction

    // --------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------

    // Core reset: every queue, flag, register and counter returns to reset
    function void reset_all();
      flow_enable = 1;
      max_cells   = MAX_CELLS_RESET;
      resume_mark = RESUME_MARK_RESET;
      admit_drops = 0;
      foreach (exponent[q]) begin
        exponent[q]      = 0;
        admitted_low[q]  = 0;
        admitted_high[q] = 0;
        cells_gone[q]    = 0;
        tx_packets[q]    = 0;
        tx_bytes[q]      = 0;
        drop_packets[q]  = 0;
        drop_bytes[q]    = 0;
        queued[q].delete();
      end
      foreach (flag[h]) begin
        flag[h] = FLAG_CLEAR;
      end
      foreach (current[p]) begin
        current[p] = null;
        lossy[p]   = 0;
      end
    endfunction

    // A core reset in traffic. Each port may complete the beat it presents
    // at that instant and must then close a frame still open with a beat of
    // no bytes. Nothing queued before the reset may follow.
    function void core_reset(bit presented[PORTS], bit presented_last[PORTS]);
      foreach (current[p]) begin
        closing[p]        = presented[p] || current[p] != null;
        presented_left[p] = presented[p];
        closing_frame[p]  = (current[p] != null || presented[p]) && !(presented[p] && presented_last[p]);
      end
      reset_all();
    endfunction

    // Port p must have finished closing by the time the core side is back
    function void check_closed(int port);
      if (closing[port]) begin
        error($sformatf("port %0d: frame cut by the core reset was not closed", port));
        closing[port] = 0;
      end
    endfunction

    // A tool reset: the frame in progress is cut, and every packet of the
    // port that is already queued may be lost whole.
    function void tool_reset(int port);
      asp_packet packet = current[port];
      if (packet != null) begin
        for (int c = current_cell[port]; c < packet.stored; c++) begin
          drop_bytes[packet.queue] += packet.sent_bytes(c);
        end
        drop_packets[packet.queue]++;
        lost_packets++;
        void'(queued[packet.queue].pop_front());
        current[port] = null;
      end
      lossy[port] = 1;
      for (int l = 0; l < QUEUES_PER_PORT; l++) begin
        foreach (queued[port * QUEUES_PER_PORT + l][i]) begin
          queued[port * QUEUES_PER_PORT + l][i].losable = 1;
        end
      end
    endfunction

    // Packets admitted after this call can no longer be lost
    function void tool_ready(int port);
      lossy[port] = 0;
    endfunction

    // --------------------------------------------------------------
    // Packets
    // --------------------------------------------------------------

    function asp_packet make_packet(int queue, int cells, int last_bytes, int hash);
      asp_packet packet = new(next_id, queue, cells, last_bytes, hash, next_seq[queue]);
      next_id++;
      next_seq[queue]++;
      return packet;
    endfunction

    // --------------------------------------------------------------
    // Admission
    // --------------------------------------------------------------

    function longint threshold(longint free, int e);
      if (e >= 0) begin
        return free << e;
      end
      return free >> (-e);
    endfunction

    // Cells the port may have taken from queue q beyond those seen leaving
    function longint port_slack(int port);
      if (frozen[port]) begin
        return 0;
      end
      if (lossy[port]) begin
        return CELLS;
      end
      return PORT_HOLD_CELLS;
    endfunction

    function longint length_high(int q);
      return admitted_high[q] - cells_gone[q];
    endfunction

    function longint length_low(int q);
      longint low = admitted_low[q] - cells_gone[q] - port_slack(q / QUEUES_PER_PORT);
      return (low < 0) ? 0 : low;
    endfunction

    function longint free_low();
      longint used = 0;
      foreach (admitted_high[q]) begin
        used += length_high(q);
      end
      return CELLS - used;
    endfunction

    function longint free_high();
      longint used = 0;
      for (int p = 0; p < PORTS; p++) begin
        longint port_used = 0;
        for (int l = 0; l < QUEUES_PER_PORT; l++) begin
          port_used += admitted_low[p * QUEUES_PER_PORT + l] - cells_gone[p * QUEUES_PER_PORT + l];
        end
        port_used -= port_slack(p);
        used += (port_used < 0) ? 0 : port_used;
      end
      return CELLS - used;
    endfunction

    // Decision on the first cell of a packet
    function void admit(asp_packet packet);
      int      q         = packet.queue;
      int      limit     = (max_cells == 0) ? 1 : max_cells;
      longint  reserve   = limit + RESERVE_CELLS;
      longint  len_high  = length_high(q);
      longint  len_low   = length_low(q);
      longint  free_lo   = free_low();
      longint  free_hi   = free_high();
      int      flag_now  = flow_enable ? flag[packet.hash] : FLAG_CLEAR;
      bit      flow_yes  = (flag_now == FLAG_CLEAR) || (len_high < resume_mark);
      bit      flow_no   = (flag_now == FLAG_SET) && (len_low >= resume_mark);
      bit      room_yes  = len_high < threshold(free_lo, exponent[q]);
      bit      room_no   = len_low >= threshold(free_hi, exponent[q]);
      bit      spare_yes = free_lo >= reserve;
      bit      spare_no  = free_hi < reserve;

      packet.decided = 1;
      packet.stored  = (packet.cells > limit) ? limit : packet.cells;
      packet.trunc   = (packet.cells > limit);

      if (flow_no || room_no || spare_no) begin
        packet.verdict = VERDICT_DROP;
      end else if (flow_yes && room_yes && spare_yes) begin
        packet.verdict = VERDICT_KEEP;
      end else begin
        packet.verdict = VERDICT_UNKNOWN;
      end

      if (packet.verdict == VERDICT_UNKNOWN && !packet.optional) begin
        error($sformatf("%s: admission cannot be predicted (length %0d..%0d, free %0d..%0d)",
                        packet.describe(), len_low, len_high, free_lo, free_hi));
      end

      case (packet.verdict)
        VERDICT_DROP: begin
          dropped_packets++;
          admit_drops++;
          drop_packets[q]++;
          drop_bytes[q] += packet.total_bytes();
          if (flow_enable) begin
            flag[packet.hash] = FLAG_SET;
          end
        end
        VERDICT_KEEP: begin
          kept_packets++;
          admitted_low[q]  += packet.stored;
          admitted_high[q] += packet.stored;
          queued[q].push_back(packet);
          if (flow_enable) begin
            flag[packet.hash] = packet.trunc ? FLAG_SET : FLAG_CLEAR;
          end
          if (packet.trunc) begin
            drop_bytes[q] += packet.total_bytes() - packet.stored_bytes();
          end
        end
        default: begin
          unknown_packets++;
          admitted_high[q] += packet.stored;
          queued[q].push_back(packet);
          if (flow_enable) begin
            flag[packet.hash] = FLAG_UNKNOWN;
          end
        end
      endcase
    endfunction

    // An undecided packet seen at its port was kept
    function void resolve_kept(asp_packet packet);
      packet.verdict = VERDICT_KEEP;
      unknown_packets--;
      kept_packets++;
      admitted_low[packet.queue] += packet.stored;
      if (packet.trunc) begin
        drop_bytes[packet.queue] += packet.total_bytes() - packet.stored_bytes();
      end
    endfunction

    // A packet passed over at the head of its queue: dropped at admission
    // if it was undecided, otherwise lost to a tool reset
    function void resolve_missing(asp_packet packet);
      int q = packet.queue;
      if (packet.verdict == VERDICT_UNKNOWN) begin
        packet.verdict = VERDICT_DROP;
        unknown_packets--;
        dropped_packets++;
        admit_drops++;
        drop_packets[q]++;
        drop_bytes[q] += packet.total_bytes();
        admitted_high[q] -= packet.stored;
      end else begin
        lost_packets++;
        drop_packets[q]++;
        drop_bytes[q] += packet.stored_bytes();
        cells_gone[q] += packet.stored;
      end
    endfunction

    function bit may_miss(asp_packet packet);
      return packet.verdict == VERDICT_UNKNOWN || packet.losable;
    endfunction

    // --------------------------------------------------------------
    // Tool port beats
    // --------------------------------------------------------------

    function bit first_beat_matches(asp_packet packet, logic [63:0] data, logic [7:0] keep);
      logic [7:0] want_keep = packet.keep_of(0, 0);
      if (keep != want_keep) begin
        return 0;
      end
      for (int i = 0; i < 8; i++) begin
        if (keep[i] && data[8*i +: 8] !== packet.data[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Start of a frame: find its packet at the head of the named queue
    function asp_packet open_frame(int port, logic [63:0] data, logic [7:0] keep);
      int local_queue = data[7:4];
      int q           = port * QUEUES_PER_PORT + local_queue;
      int found       = -1;
      if (local_queue >= QUEUES_PER_PORT) begin
        error($sformatf("port %0d: frame names local queue %0d", port, local_queue));
        return null;
      end
      foreach (queued[q][i]) begin
        if (first_beat_matches(queued[q][i], data, keep)) begin
          found = i;
          break;
        end
        if (!may_miss(queued[q][i])) begin
          break;
        end
      end
      if (found < 0) begin
        if (queued[q].size() == 0) begin
          error($sformatf("port %0d: frame for queue %0d, which holds no packet (first word %h)", port, q, data));
        end else begin
          error($sformatf("port %0d: frame for queue %0d does not match its head, %s (first word %h)",
                          port, q, queued[q][0].describe(), data));
        end
        return null;
      end
      for (int i = 0; i < found; i++) begin
        resolve_missing(queued[q].pop_front());
      end
      if (queued[q][0].verdict == VERDICT_UNKNOWN) begin
        resolve_kept(queued[q][0]);
      end
      return queued[q][0];
    endfunction

    // One accepted beat of tool port p; returns 1 at the end of a frame
    function bit beat(int port, logic [63:0] data, logic [7:0] keep, bit last, bit user, realtime now);
      asp_packet   packet;
      int          c;
      int          b;
      logic [7:0]  want_keep;
      bit          want_last;

      // Closing a frame cut by a core reset
      if (closing[port]) begin
        if (presented_left[port]) begin
          presented_left[port] = 0;
          if (last) begin
            closing_frame[port] = 0;
          end
        end else if (closing_frame[port] && keep == 8'h00 && last && user) begin
          closing_frame[port] = 0;
        end else begin
          error($sformatf("port %0d: beat %h/%h/%0d/%0d after a core reset, expected the closing beat",
                          port, data, keep, last, user));
          closing_frame[port] = 0;
        end
        closing[port] = presented_left[port] || closing_frame[port];
        return last;
      end

      if (keep == 8'h00) begin
        error($sformatf("port %0d: beat with no bytes outside a core reset", port));
        return last;
      end

      // Rest of a frame that matched nothing
      if (skipping[port]) begin
        skipping[port] = !last;
        return last;
      end

      if (current[port] == null) begin
        current[port] = open_frame(port, data, keep);
        if (current[port] == null) begin
          skipping[port] = !last;
          return last;
        end
        current[port].first_beat_time = now;
        current_cell[port] = 0;
        current_beat[port] = 0;
      end

      packet    = current[port];
      c         = current_cell[port];
      b         = current_beat[port];
      want_keep = packet.keep_of(c, b);
      want_last = (c == packet.stored - 1) && (b == packet.beats_of_cell(c) - 1);

      if (b == 0) begin
        cells_gone[packet.queue]++;
      end
      if (keep != want_keep || last != want_last) begin
        error($sformatf("port %0d: %s cell %0d beat %0d: tkeep %h tlast %0d, expected %h %0d",
                        port, packet.describe(), c, b, keep, last, want_keep, want_last));
      end
      for (int i = 0; i < 8; i++) begin
        if (want_keep[i] && data[8*i +: 8] !== packet.data[c * CELL_BYTES + 8 * b + i]) begin
          error($sformatf("port %0d: %s cell %0d beat %0d: tdata %h, expected %h",
                          port, packet.describe(), c, b, data, packet.word_of(c, b)));
          break;
        end
      end
      if (last && user != packet.trunc) begin
        error($sformatf("port %0d: %s: tuser %0d on the last beat, expected %0d", port, packet.describe(), user, packet.trunc));
      end

      // Advance; a wrong tlast ends the frame where the design ended it
      if (b == packet.beats_of_cell(c) - 1 || last) begin
        tx_bytes[packet.queue] += packet.sent_bytes(c);
        current_cell[port]++;
        current_beat[port] = 0;
      end else begin
        current_beat[port]++;
      end
      if (last || current_cell[port] == packet.stored) begin
        if (!last) begin
          error($sformatf("port %0d: %s ran past its last beat", port, packet.describe()));
        end
        packet.cells_out      = current_cell[port];
        packet.last_beat_time = now;
        if (verbose) begin
          $display("BENCH frame %s on port %0d, %0.1f to %0.1f ns", packet.describe(), port,
                   packet.first_beat_time, now);
        end
        tx_packets[packet.queue]++;
        frames_checked++;
        void'(queued[packet.queue].pop_front());
        current[port] = null;
        return 1;
      end
      return 0;
    endfunction

    // --------------------------------------------------------------
    // End of traffic
    // --------------------------------------------------------------

    // Every port is idle: what is still expected was dropped or lost
    function void settle();
      foreach (queued[q]) begin
        while (queued[q].size() > 0) begin
          asp_packet packet = queued[q].pop_front();
          if (may_miss(packet)) begin
            resolve_missing(packet);
          end else begin
            error($sformatf("%s was kept and never sent", packet.describe()));
          end
        end
      end
      foreach (current[p]) begin
        if (current[p] != null) begin
          error($sformatf("port %0d: frame of %s never ended", p, current[p].describe()));
          current[p] = null;
        end
      end
    endfunction

    function longint queue_length(int q);
      return admitted_low[q] - cells_gone[q];
    endfunction

    function bit length_known(int q);
      return admitted_low[q] == admitted_high[q] && frozen[q / QUEUES_PER_PORT];
    endfunction

  endclass

endpackage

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

  // Acceptance reaches the counters through the crossing FIFO's read
  // pointer, so a cell that ends this many core cycles or fewer before a
  // tool reset may be counted as dropped instead of transmitted.
  localparam int COUNT_WINDOW_CYCLES = 3;

  // Words a tool side can still take from its FIFO after a core reset
  // falls, before it stops fetching and closes its frame
  localparam int RESET_TAIL_WORDS = 3;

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

    function int words();
      int sum = 0;
      for (int c = 0; c < stored; c++) begin
        sum += beats_of_cell(c);
      end
      return sum;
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
  // Cell ends near a tool reset
  // ------------------------------------------------------------------

  typedef struct {
    realtime  time_ns;
    int       queue;
    int       bytes;
    bit       frame_end;
  } cell_end_t;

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

    // Lowest free count since the last MIN_FREE read. A cell is taken at
    // admission and comes back no earlier than its dequeue, so the value is
    // exact over any watch whose cells all arrived while no port drained.
    longint      free_watch;

    // Cells that may have moved from the transmit to the drop counters
    cell_end_t   recent_ends[PORTS][$];
    cell_end_t   either_way[QUEUES][$];
    real         core_period;

    // Frame in progress at each tool port
    asp_packet   current[PORTS];
    int          current_cell[PORTS];
    int          current_beat[PORTS];
    bit          skipping[PORTS];

    // Tail of each port after a core reset: the beat presented at the
    // reset, words still in the FIFO and the closing beat, checked against
    // the frames and queues from before the reset
    bit          closing[PORTS];
    bit          presented_left[PORTS];
    int          tail_words[PORTS];
    asp_packet   tail_frame[PORTS];
    int          tail_cell[PORTS];
    int          tail_beat[PORTS];
    asp_packet   tail_queued[QUEUES][$];

    // Packets lost to tool resets, and the beats of the cut frame not sent
    asp_packet   reset_losses[PORTS][$];
    int          cut_words[PORTS];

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
      core_period     = 0.8888;
      foreach (next_seq[q]) begin
        next_seq[q] = 0;
      end
      foreach (frozen[p]) begin
        frozen[p]         = 0;
        closing[p]        = 0;
        skipping[p]       = 0;
        presented_left[p] = 0;
        tail_words[p]     = 0;
        tail_frame[p]     = null;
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
      free_watch  = CELLS;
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
        either_way[q].delete();
      end
      foreach (flag[h]) begin
        flag[h] = FLAG_CLEAR;
      end
      foreach (current[p]) begin
        current[p] = null;
        lossy[p]   = 0;
        recent_ends[p].delete();
      end
    endfunction

    // A core reset in traffic. Each port may complete the beat it presents
    // at that instant and take a few more words from its FIFO, of the same
    // frame or the next, and must then close a frame still open with a
    // beat of no bytes. These beats are not counted, and nothing else
    // queued before the reset may follow.
    function void core_reset(bit presented[PORTS]);
      foreach (current[p]) begin
        closing[p]        = 1;
        presented_left[p] = presented[p];
        tail_words[p]     = RESET_TAIL_WORDS + (presented[p] ? 1 : 0);
        tail_frame[p]     = current[p];
        tail_cell[p]      = current_cell[p];
        tail_beat[p]      = current_beat[p];
        skipping[p]       = 0;
      end
      foreach (queued[q]) begin
        tail_queued[q] = queued[q];
      end
      reset_all();
    endfunction

    // Port p must have finished closing by the time the core side is back
    function void check_closed(int port);
      if (closing[port] && (presented_left[port] || tail_frame[port] != null)) begin
        error($sformatf("port %0d: frame cut by the core reset was not closed", port));
      end
      closing[port]    = 0;
      tail_frame[port] = null;
      for (int l = 0; l < QUEUES_PER_PORT; l++) begin
        tail_queued[port * QUEUES_PER_PORT + l].delete();
      end
    endfunction

    // A tool reset: the frame in progress is cut, and every packet of the
    // port that is already queued may be lost whole. Cells that ended
    // inside the counting window may be counted either way.
    function void tool_reset(int port, realtime now);
      asp_packet packet = current[port];
      for (int i = 0; i < recent_ends[port].size(); i++) begin
        if (now - recent_ends[port][i].time_ns <= COUNT_WINDOW_CYCLES * core_period) begin
          either_way[recent_ends[port][i].queue].push_back(recent_ends[port][i]);
        end
      end
      recent_ends[port].delete();
      cut_words[port] = 0;
      if (packet != null) begin
        for (int c = current_cell[port]; c < packet.stored; c++) begin
          cut_words[port] += packet.beats_of_cell(c);
        end
        cut_words[port] -= current_beat[port];
        reset_losses[port].push_back(packet);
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
        for (int i = 0; i < queued[port * QUEUES_PER_PORT + l].size(); i++) begin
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
          note_free();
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

    // --------------------------------------------------------------
    // Free-cell low watermark
    // --------------------------------------------------------------

    function void note_free();
      longint free = free_low();
      if (free < free_watch) begin
        free_watch = free;
      end
    endfunction

    // A MIN_FREE read taken now returns the low of its watch, and the next
    // watch starts from the present count
    function longint take_min_free();
      longint low = free_watch;
      free_watch = free_low();
      return low;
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
        reset_losses[packet.port].push_back(packet);
        lost_packets++;
        drop_packets[q]++;
        drop_bytes[q] += packet.stored_bytes();
        cells_gone[q] += packet.stored;
      end
    endfunction

    // An undecided packet whose outcome the bench has learned otherwise
    function void decide(asp_packet packet, bit keep);
      int q = packet.queue;
      if (packet.verdict != VERDICT_UNKNOWN) begin
        error($sformatf("%s was decided twice", packet.describe()));
        return;
      end
      if (keep) begin
        resolve_kept(packet);
      end else begin
        for (int i = 0; i < queued[q].size(); i++) begin
          if (queued[q][i] == packet) begin
            queued[q].delete(i);
            break;
          end
        end
        resolve_missing(packet);
      end
      if (flow_enable) begin
        flag[packet.hash] = (keep && !packet.trunc) ? FLAG_CLEAR : FLAG_SET;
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
      for (int i = 0; i < queued[q].size(); i++) begin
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

      // Tail of a frame cut by a core reset
      if (closing[port] && reset_tail(port, data, keep, last, user)) begin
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
        note_cell_end(port, now, packet.queue, packet.sent_bytes(c), last);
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

    // One beat of port p after a core reset. Returns 0 once the beat is
    // the first of a frame queued after the reset, which ends the tail.
    function bit reset_tail(int port, logic [63:0] data, logic [7:0] keep, bit last, bit user);
      asp_packet   packet = tail_frame[port];
      int          c;
      int          b;
      logic [7:0]  want_keep;
      bit          want_last;

      // Closing beat
      presented_left[port] = 0;
      if (keep == 8'h00) begin
        if (packet == null || !last || !user) begin
          error($sformatf("port %0d: beat %h/%h/%0d/%0d after a core reset, expected the closing beat",
                          port, data, keep, last, user));
        end
        tail_frame[port] = null;
        closing[port]    = 0;
        return 1;
      end

      // New traffic can follow only a closed frame
      if (packet == null) begin
        for (int l = 0; l < QUEUES_PER_PORT; l++) begin
          int q = port * QUEUES_PER_PORT + l;
          if (queued[q].size() > 0 && first_beat_matches(queued[q][0], data, keep)) begin
            closing[port] = 0;
            return 0;
          end
        end
      end

      if (tail_words[port] == 0) begin
        error($sformatf("port %0d: beat %h/%h/%0d/%0d after a core reset, expected the closing beat",
                        port, data, keep, last, user));
        return 1;
      end
      tail_words[port]--;

      // A frame from words already in the FIFO starts at the head of a
      // queue as it stood at the reset
      if (packet == null) begin
        for (int l = 0; l < QUEUES_PER_PORT && packet == null; l++) begin
          int q = port * QUEUES_PER_PORT + l;
          if (tail_queued[q].size() > 0 && first_beat_matches(tail_queued[q][0], data, keep)) begin
            packet = tail_queued[q][0];
          end
        end
        if (packet == null) begin
          error($sformatf("port %0d: beat %h/%h/%0d/%0d after a core reset starts no frame queued before it",
                          port, data, keep, last, user));
          return 1;
        end
        tail_frame[port] = packet;
        tail_cell[port]  = 0;
        tail_beat[port]  = 0;
      end

      c         = tail_cell[port];
      b         = tail_beat[port];
      want_keep = packet.keep_of(c, b);
      want_last = (c == packet.stored - 1) && (b == packet.beats_of_cell(c) - 1);
      if (keep != want_keep || last != want_last || (last && user != packet.trunc)) begin
        error($sformatf("port %0d: %s cell %0d beat %0d after a core reset: tkeep %h tlast %0d tuser %0d, expected %h %0d %0d",
                        port, packet.describe(), c, b, keep, last, user, want_keep, want_last, packet.trunc));
      end
      for (int i = 0; i < 8; i++) begin
        if (want_keep[i] && data[8*i +: 8] !== packet.data[c * CELL_BYTES + 8 * b + i]) begin
          error($sformatf("port %0d: %s cell %0d beat %0d after a core reset: tdata %h, expected %h",
                          port, packet.describe(), c, b, data, packet.word_of(c, b)));
          break;
        end
      end

      if (b == packet.beats_of_cell(c) - 1) begin
        tail_cell[port]++;
        tail_beat[port] = 0;
      end else begin
        tail_beat[port]++;
      end
      if (last || tail_cell[port] == packet.stored) begin
        void'(tail_queued[packet.queue].pop_front());
        tail_frame[port] = null;
      end
      return 1;
    endfunction

    // Only the last few cell ends of a port can fall in the window
    function void note_cell_end(int port, realtime now, int queue, int bytes, bit frame_end);
      cell_end_t item;
      item.time_ns   = now;
      item.queue     = queue;
      item.bytes     = bytes;
      item.frame_end = frame_end;
      recent_ends[port].push_back(item);
      while (recent_ends[port].size() > 4) begin
        void'(recent_ends[port].pop_front());
      end
    endfunction

    // --------------------------------------------------------------
    // Counters
    // --------------------------------------------------------------

    // The six counter words read from the design match the model when
    // some set of the window's cells moved from transmit to drop. Outside
    // the window the match is exact.
    function bit counters_match(int q, longint seen_tx_packets, longint seen_tx_bytes,
                                longint seen_drop_packets, longint seen_drop_bytes,
                                output int moved);
      int count = either_way[q].size();
      moved = 0;
      if (count > 8) begin
        error($sformatf("queue %0d: %0d cells in counting windows", q, count));
        count = 8;
      end
      for (int set = 0; set < (1 << count); set++) begin
        longint bytes   = 0;
        longint packets = 0;
        for (int i = 0; i < count; i++) begin
          if (set[i]) begin
            bytes   += either_way[q][i].bytes;
            packets += either_way[q][i].frame_end;
          end
        end
        if (seen_tx_packets   == ((tx_packets[q]   - packets) & 32'hFFFF_FFFF)
         && seen_tx_bytes     == ((tx_bytes[q]     - bytes)   & 48'hFFFF_FFFF_FFFF)
         && seen_drop_packets == ((drop_packets[q] + packets) & 32'hFFFF_FFFF)
         && seen_drop_bytes   == ((drop_bytes[q]   + bytes)   & 48'hFFFF_FFFF_FFFF)) begin
          moved = $countones(set);
          return 1;
        end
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

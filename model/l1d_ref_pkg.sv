// Reference model of the L1 data cache as seen at its ports
package l1d_ref_pkg;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_INSERT = 2'd2;
  localparam logic [1:0] OP_REMOVE = 2'd3;

  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_SEGMENT_MISS = 2'd1;
  localparam logic [1:0] FAULT_DUPLICATE = 2'd2;
  localparam logic [1:0] FAULT_GSID_CONFLICT = 2'd3;

  localparam int SEGMENT_LIMIT = 64;
  localparam int STORE_CREDITS = 4;
  localparam int OBSERVATIONS_KEPT = 16;

  typedef logic [73:0] gva_t;
  typedef logic [69:0] chunk_addr_t;
  typedef logic [67:0] line_addr_t;
  typedef logic [73:0] byte_key_t;

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_LOAD: return "load";
      OP_STORE: return "store";
      OP_INSERT: return "insert";
      default: return "remove";
    endcase
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Contents of the L2 at reset, a fixed function of the chunk address
  function automatic logic [127:0] reset_chunk(chunk_addr_t chunk);
    logic [63:0] folded;
    folded = chunk[63:0] ^ ({58'd0, chunk[69:64]} * 64'h0000_0100_0000_01b3);
    return {mix64(folded ^ 64'h5555_aaaa_0f0f_f0f0), mix64(folded)};
  endfunction

  function automatic logic [127:0] merge_bytes(logic [127:0] old_data, logic [127:0] new_data, logic [15:0] be);
    logic [127:0] result;
    result = old_data;
    for (int i = 0; i < 16; i++)
      if (be[i]) result[8*i +: 8] = new_data[8*i +: 8];
    return result;
  endfunction

  // Segment buffer

  class segment_model;
    int entries;
    bit valid [SEGMENT_LIMIT];
    logic [35:0] number [SEGMENT_LIMIT];
    logic [45:0] gsid [SEGMENT_LIMIT];
    bit shared [SEGMENT_LIMIT];
    int pointer;

    function new(int entries = 32);
      this.entries = entries;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < SEGMENT_LIMIT; i++) begin
        valid[i] = 0;
        number[i] = '0;
        gsid[i] = '0;
        shared[i] = 0;
      end
      pointer = 0;
    endfunction

    function int find(logic [35:0] segment);
      for (int i = 0; i < entries; i++)
        if (valid[i] && number[i] == segment) return i;
      return -1;
    endfunction

    function bit translate(logic [63:0] ea, output gva_t gva);
      int slot;
      slot = find(ea[63:28]);
      gva = '0;
      if (slot < 0) return 0;
      gva = {gsid[slot], ea[27:0]};
      return 1;
    endfunction

    function logic [1:0] insert(logic [63:0] ea, logic [127:0] wdata);
      int slot;
      if (find(ea[63:28]) >= 0) return FAULT_DUPLICATE;
      for (int i = 0; i < entries; i++)
        if (valid[i] && gsid[i] == wdata[45:0] && !(shared[i] && wdata[46])) return FAULT_GSID_CONFLICT;
      slot = -1;
      for (int i = 0; i < entries; i++)
        if (!valid[i] && slot < 0) slot = i;
      if (slot < 0) begin
        slot = pointer;
        pointer = (pointer + 1) % entries;
      end
      valid[slot] = 1;
      number[slot] = ea[63:28];
      gsid[slot] = wdata[45:0];
      shared[slot] = wdata[46];
      return FAULT_NONE;
    endfunction

    function logic [1:0] remove(logic [63:0] ea);
      int slot;
      slot = find(ea[63:28]);
      if (slot < 0) return FAULT_SEGMENT_MISS;
      valid[slot] = 0;
      return FAULT_NONE;
    endfunction

    function int used();
      int count;
      count = 0;
      for (int i = 0; i < entries; i++) count += valid[i];
      return count;
    endfunction
  endclass

  // Memory as the L2 holds it, with every write kept in the order the L2 performed it

  class memory_write;
    longint seq;
    longint source_order;
    logic [127:0] data;
    logic [15:0] be;
  endclass

  class memory_model;
    memory_write history [chunk_addr_t][$];
    longint seq;

    function new();
      seq = 0;
    endfunction

    function logic [127:0] read(chunk_addr_t chunk);
      logic [127:0] value;
      memory_write writes [$];
      value = reset_chunk(chunk);
      if (history.exists(chunk)) writes = history[chunk];
      foreach (writes[i]) value = merge_bytes(value, writes[i].data, writes[i].be);
      return value;
    endfunction

    // source_order is the program order of one of our own stores, or -1 for another agent
    function void write(chunk_addr_t chunk, logic [127:0] data, logic [15:0] be, longint source_order);
      memory_write entry;
      entry = new();
      seq++;
      entry.seq = seq;
      entry.source_order = source_order;
      entry.data = data;
      entry.be = be;
      history[chunk].push_back(entry);
    endfunction

    // Versions of one byte that a load may return: the one current at seq low, then every later one up to the
    // first write of a store that the LSU sent after the load
    function void byte_versions(chunk_addr_t chunk, int index, longint low, longint load_order,
                                ref logic [7:0] values[$], ref longint seqs[$]);
      logic [127:0] start;
      logic [7:0] value;
      longint value_seq;
      bit stop;
      memory_write writes [$];
      start = reset_chunk(chunk);
      value = start[8*index +: 8];
      value_seq = 0;
      values.delete();
      seqs.delete();
      stop = 0;
      if (history.exists(chunk)) writes = history[chunk];
      foreach (writes[i]) begin
        memory_write entry;
        entry = writes[i];
        if (!stop && entry.be[index]) begin
          if (entry.seq <= low) begin
            value = entry.data[8*index +: 8];
            value_seq = entry.seq;
          end else begin
            if (values.size() == 0) begin
              values.push_back(value);
              seqs.push_back(value_seq);
            end
            if (entry.source_order > load_order) begin
              stop = 1;
            end else begin
              values.push_back(entry.data[8*index +: 8]);
              seqs.push_back(entry.seq);
            end
          end
        end
      end
      if (values.size() == 0) begin
        values.push_back(value);
        seqs.push_back(value_seq);
      end
    endfunction
  endclass

  // One of our own stores

  class store_record;
    longint order;
    logic [3:0] id;
    logic [63:0] ea;
    chunk_addr_t chunk;
    logic [127:0] data;
    logic [15:0] be;
    bit sent;
    bit dropped;
    longint seq;
    longint sent_cycle;
    longint credit_cycle;

    function new();
      sent = 0;
      dropped = 0;
      seq = 0;
      sent_cycle = 0;
      credit_cycle = 0;
    endfunction
  endclass

  // One accepted LSU request and what is needed to judge its response

  class request_record;
    longint order;
    logic [1:0] op;
    logic [3:0] id;
    logic [63:0] ea;
    logic [127:0] wdata;
    logic [15:0] be;
    longint accept_cycle;
    bit mapped;
    gva_t gva;
    logic [1:0] fault;
    longint floor;
    store_record older [8];
    store_record store;
    bit expect_hit;
    bit saw_miss;
    bit after_wait;
    int stores_in_way;
    store_record wait_store;
    int wait_miss;
    longint wait_end;

    function new();
      for (int i = 0; i < 8; i++) older[i] = null;
      store = null;
      expect_hit = 0;
      saw_miss = 0;
      after_wait = 0;
      stores_in_way = 0;
      wait_store = null;
      wait_miss = -1;
      wait_end = 0;
      floor = 0;
      mapped = 0;
      gva = '0;
    endfunction

    function line_addr_t line();
      return gva[73:6];
    endfunction

    function string describe();
      return $sformatf("%s id %0d ea %h", op_name(op), id, ea);
    endfunction

    // Cycle in which the wait for one store or one miss ends, 0 while it lasts
    function longint cause_end();
      if (wait_store != null) return wait_store.credit_cycle;
      return wait_end;
    endfunction

    // Answer of a request that waits for one cause with nothing else in the way. A credit that comes no later
    // than the cycle after acceptance frees the entry before S3 looks at it, so nothing is replayed.
    function longint answer_after_wait();
      if (wait_store != null && cause_end() <= accept_cycle + 1) return accept_cycle + 4;
      return cause_end() + 5;
    endfunction
  endclass

  class observation;
    longint order;
    longint seq;
  endclass

  // The block as a whole: segment buffer, memory, our stores and the credit view

  class l1d_model;
    segment_model segments;
    memory_model memory;
    store_record unsent [$];
    store_record uncredited [$];
    store_record latest [byte_key_t];
    observation observed [byte_key_t][$];
    longint line_floor [line_addr_t];
    longint global_floor;
    longint order;

    function new(int entries = 32);
      segments = new(entries);
      memory = new();
      global_floor = 0;
      order = 0;
    endfunction

    function void set_entries(int entries);
      segments.entries = entries;
    endfunction

    function request_record accept(logic [1:0] op, logic [3:0] id, logic [63:0] ea, logic [127:0] wdata,
                                   logic [15:0] be, longint cycle);
      request_record r;
      r = new();
      order++;
      r.order = order;
      r.op = op;
      r.id = id;
      r.ea = ea;
      r.wdata = wdata;
      r.be = be;
      r.accept_cycle = cycle;
      r.fault = FAULT_NONE;
      case (op)
        OP_INSERT: r.fault = segments.insert(ea, wdata);
        OP_REMOVE: r.fault = segments.remove(ea);
        default: begin
          r.mapped = segments.translate(ea, r.gva);
          if (!r.mapped) r.fault = FAULT_SEGMENT_MISS;
        end
      endcase
      if (r.mapped && op == OP_LOAD) begin
        foreach (unsent[i])
          if (store_overlaps(unsent[i], r.gva)) begin
            r.stores_in_way++;
            r.wait_store = unsent[i];
          end
        foreach (uncredited[i])
          if (store_overlaps(uncredited[i], r.gva)) begin
            r.stores_in_way++;
            r.wait_store = uncredited[i];
          end
        if (r.stores_in_way != 1) r.wait_store = null;
        r.floor = global_floor;
        if (line_floor.exists(r.line()) && line_floor[r.line()] > r.floor) r.floor = line_floor[r.line()];
        for (int b = 0; b < 8; b++) begin
          byte_key_t key;
          key = {r.gva[73:4], ea[3], 3'(b)};
          if (latest.exists(key)) r.older[b] = latest[key];
        end
      end
      if (r.mapped && op == OP_STORE) begin
        store_record s;
        r.stores_in_way = stores_outstanding();
        if (uncredited.size() > 0) r.wait_store = uncredited[0];
        else if (unsent.size() > 0) r.wait_store = unsent[0];
        s = new();
        s.order = r.order;
        s.id = id;
        s.ea = ea;
        s.chunk = r.gva[73:4];
        s.data = wdata;
        s.be = be;
        r.store = s;
        unsent.push_back(s);
        for (int i = 0; i < 16; i++)
          if (be[i]) latest[{s.chunk, 4'(i)}] = s;
      end
      return r;
    endfunction

    function string check_response(request_record r, logic [63:0] data, logic [1:0] fault);
      if (fault !== r.fault)
        return $sformatf("%s answered with fault %0d, expected %0d", r.describe(), fault, r.fault);
      if ((r.op != OP_LOAD || r.fault != FAULT_NONE) && data !== 64'd0)
        return $sformatf("%s answered with data %h, expected 0", r.describe(), data);
      if (r.op == OP_LOAD && r.fault == FAULT_NONE) return check_load(r, data);
      return "";
    endfunction

    function longint byte_floor(byte_key_t key, longint load_order);
      longint floor;
      observation seen [$];
      floor = 0;
      if (observed.exists(key)) seen = observed[key];
      foreach (seen[i])
        if (seen[i].order < load_order && seen[i].seq > floor) floor = seen[i].seq;
      return floor;
    endfunction

    function void observe(byte_key_t key, longint load_order, longint seq);
      observation entry;
      entry = new();
      entry.order = load_order;
      entry.seq = seq;
      observed[key].push_back(entry);
      if (observed[key].size() > OBSERVATIONS_KEPT) void'(observed[key].pop_front());
    endfunction

    function string check_load(request_record r, logic [63:0] data);
      string problem;
      problem = "";
      for (int b = 0; b < 8; b++) begin
        int index;
        byte_key_t key;
        logic [7:0] seen;
        logic [7:0] values [$];
        longint seqs [$];
        store_record s;
        longint low;
        longint matched;
        index = 8 * int'(r.ea[3]) + b;
        key = {r.gva[73:4], r.ea[3], 3'(b)};
        seen = data[8*b +: 8];
        s = r.older[b];
        low = r.floor;
        matched = -1;
        if (s != null && !s.sent) begin
          // The store is still queued, so only its own byte is right (or the memory, if a reset dropped it)
          values.push_back(s.data[8*index +: 8]);
          seqs.push_back(-1);
          if (s.dropped) begin
            logic [7:0] more [$];
            longint more_seqs [$];
            memory.byte_versions(r.gva[73:4], index, low, r.order, more, more_seqs);
            foreach (more[i]) begin
              values.push_back(more[i]);
              seqs.push_back(more_seqs[i]);
            end
          end
        end else begin
          longint earlier;
          if (s != null && s.seq > low) low = s.seq;
          earlier = byte_floor(key, r.order);
          if (earlier > low) low = earlier;
          memory.byte_versions(r.gva[73:4], index, low, r.order, values, seqs);
        end
        foreach (values[i])
          if (matched < 0 && values[i] === seen) matched = (seqs[i] < 0) ? 0 : seqs[i];
        if (matched < 0) begin
          string allowed;
          allowed = "";
          foreach (values[i]) allowed = {allowed, $sformatf(" %h", values[i])};
          problem = {problem, $sformatf("%s byte %0d is %h, allowed%s; ", r.describe(), b, seen, allowed)};
        end else if (!(s != null && !s.sent)) begin
          observe(key, r.order, matched);
        end
      end
      return problem;
    endfunction

    // A store-through write seen on the L2 port, performed there at once
    function string store_sent(chunk_addr_t chunk, logic [127:0] data, logic [15:0] be, longint cycle);
      store_record s;
      string problem;
      problem = "";
      if (uncredited.size() >= STORE_CREDITS)
        problem = $sformatf("store-through write with %0d writes already waiting for credits; ", uncredited.size());
      if (unsent.size() == 0) return {problem, $sformatf("store-through write to %h with no store queued", chunk)};
      s = unsent[0];
      if (s.chunk !== chunk || s.be !== be || merge_bytes(128'd0, s.data, s.be) !== merge_bytes(128'd0, data, be))
        return {problem, $sformatf("store-through write to %h be %h data %h, expected the oldest store, id %0d to %h be %h data %h",
                                   chunk, be, data, s.id, s.chunk, s.be, s.data)};
      void'(unsent.pop_front());
      memory.write(chunk, data, be, s.order);
      s.sent = 1;
      s.seq = memory.seq;
      s.sent_cycle = cycle;
      uncredited.push_back(s);
      return problem;
    endfunction

    function string credit_returned(longint cycle);
      if (uncredited.size() == 0) return "credit returned with no write outstanding";
      uncredited[0].credit_cycle = cycle;
      void'(uncredited.pop_front());
      return "";
    endfunction

    // Another agent's write, done in the L2 before its invalidation is sent
    function longint external_write(chunk_addr_t chunk, logic [127:0] data, logic [15:0] be);
      memory.write(chunk, data, be, -1);
      return memory.seq;
    endfunction

    function void invalidation_acknowledged(line_addr_t line, longint floor);
      if (!line_floor.exists(line) || line_floor[line] < floor) line_floor[line] = floor;
    endfunction

    function logic [127:0] refill_chunk(line_addr_t line, int beat);
      return memory.read({line, 2'(beat)});
    endfunction

    // Any of our stores to the line, queued or written and not yet credited
    function bit store_pending_on_line(line_addr_t line);
      foreach (unsent[i]) if (unsent[i].chunk[69:2] == line) return 1;
      foreach (uncredited[i]) if (uncredited[i].chunk[69:2] == line) return 1;
      return 0;
    endfunction

    function bit store_written_on_line(line_addr_t line);
      foreach (uncredited[i]) if (uncredited[i].chunk[69:2] == line) return 1;
      return 0;
    endfunction

    // An older store to the line that has not had its credit yet
    function bit older_store_uncredited(line_addr_t line, longint load_order);
      foreach (unsent[i]) if (unsent[i].chunk[69:2] == line && unsent[i].order < load_order) return 1;
      foreach (uncredited[i]) if (uncredited[i].chunk[69:2] == line && uncredited[i].order < load_order) return 1;
      return 0;
    endfunction

    function bit store_overlaps(store_record s, gva_t gva);
      return s.chunk == gva[73:4] && (gva[3] ? s.be[15:8] : s.be[7:0]) != 0;
    endfunction

    // A load of this doubleword would wait for a queued store
    function bit load_would_wait(gva_t gva);
      foreach (unsent[i]) if (store_overlaps(unsent[i], gva)) return 1;
      foreach (uncredited[i]) if (store_overlaps(uncredited[i], gva)) return 1;
      return 0;
    endfunction

    function int stores_outstanding();
      return unsent.size() + uncredited.size();
    endfunction

    // A core reset loses the queued stores and empties the segment buffer and the cache
    function void reset_core();
      foreach (unsent[i]) unsent[i].dropped = 1;
      unsent.delete();
      uncredited.delete();
      latest.delete();
      observed.delete();
      segments.reset();
      global_floor = memory.seq;
    endfunction
  endclass

endpackage

// ============================================================================
// l2c_ref_model.sv : reference memory image for the testbench
// ============================================================================

package l2c_ref_model;

  localparam logic [31:0] WINDOW_BASE = 32'h1000_0000;
  localparam longint      NEVER       = 64'h3fff_ffff_ffff_ffff;

  // --------------------------------------------------------------------------
  // Image of every beat as the L1 caches and the DMA master must see it
  // --------------------------------------------------------------------------
  // Each beat keeps the values it has held, oldest first. A version may be
  // observed from t_may on and must be observed by a read that starts after
  // t_must. Writes whose completion is not visible (a DMA write cut by a reset)
  // keep t_must at NEVER, so both the old and the new value stay legal.
  typedef struct {
    logic [63:0] data;
    logic [7:0]  known;
    longint      t_may;
    longint      t_must;
    int unsigned serial;
  } version_t;

  version_t    image  [longint unsigned][$];
  logic [63:0] memory [longint unsigned];
  int unsigned serial_next = 1;
  int unsigned history_depth = 12;

  // --------------------------------------------------------------------------
  // Address helpers
  // --------------------------------------------------------------------------
  function automatic bit in_window(logic [31:0] addr);
    return addr[31:17] == WINDOW_BASE[31:17];
  endfunction

  function automatic logic [1:0] quarter_of(logic [31:0] addr);
    return addr[16:15];
  endfunction

  function automatic longint unsigned beat_key(logic [31:0] addr);
    return longint'(addr[31:3]);
  endfunction

  // Contents of the next level before any write
  function automatic logic [63:0] initial_beat(logic [31:0] addr);
    logic [31:0] a;
    logic [31:0] mixed;
    a = {addr[31:3], 3'b000};
    mixed = (a ^ 32'h5a3c_9e17) * 32'h9e37_79b9;
    return {a ^ 32'hc3a5_0f69, mixed ^ {mixed[15:0], mixed[31:16]}};
  endfunction

  function automatic logic [63:0] memory_beat(logic [31:0] addr);
    longint unsigned key;
    key = beat_key(addr);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return initial_beat(addr);
  endfunction

  function automatic void memory_write(logic [31:0] addr, logic [63:0] data);
    memory[beat_key(addr)] = data;
  endfunction

  // --------------------------------------------------------------------------
  // Versions
  // --------------------------------------------------------------------------
  function automatic version_t base_version(logic [31:0] addr);
    version_t v;
    v.t_may  = 0;
    v.t_must = 0;
    v.serial = 0;
    if (in_window(addr)) begin
      v.data  = '0;
      v.known = '0;
    end else begin
      v.data  = memory_beat(addr);
      v.known = 8'hff;
    end
    return v;
  endfunction

  function automatic version_t latest(logic [31:0] addr);
    longint unsigned key;
    key = beat_key(addr);
    if (image.exists(key) && image[key].size() > 0) begin
      return image[key][image[key].size() - 1];
    end
    return base_version(addr);
  endfunction

  function automatic int unsigned write_beat(logic [31:0] addr, logic [63:0] data, logic [7:0] strb,
                                             longint t_may, longint t_must);
    longint unsigned key;
    version_t        prev;
    version_t        v;
    key  = beat_key(addr);
    prev = latest(addr);
    if (!image.exists(key)) begin
      image[key].push_back(prev);
    end
    v = prev;
    for (int i = 0; i < 8; i++) begin
      if (strb[i]) begin
        v.data[8*i +: 8] = data[8*i +: 8];
        v.known[i]       = 1'b1;
      end
    end
    v.t_may  = t_may;
    v.t_must = t_must;
    v.serial = serial_next;
    serial_next++;
    image[key].push_back(v);
    while (image[key].size() > history_depth) begin
      void'(image[key].pop_front());
    end
    return v.serial;
  endfunction

  function automatic void settle(logic [31:0] addr, int unsigned serial, longint t_must);
    longint unsigned key;
    key = beat_key(addr);
    if (!image.exists(key)) begin
      return;
    end
    foreach (image[key][i]) begin
      if (image[key][i].serial == serial) begin
        image[key][i].t_must = t_must;
      end
    end
  endfunction

  // A read that started at lo and returned at hi may show any version that
  // could be seen by hi and that no later required version had replaced by lo.
  function automatic bit read_ok(logic [31:0] addr, logic [63:0] got, longint lo, longint hi);
    longint unsigned key;
    version_t        list[$];
    bit              superseded;
    key = beat_key(addr);
    if (image.exists(key) && image[key].size() > 0) begin
      list = image[key];
    end else begin
      list.push_back(base_version(addr));
    end
    for (int i = list.size() - 1; i >= 0; i--) begin
      superseded = 1'b0;
      for (int j = i + 1; j < list.size(); j++) begin
        if (list[j].t_must < lo) begin
          superseded = 1'b1;
        end
      end
      if (!superseded && list[i].t_may <= hi) begin
        bit match;
        match = 1'b1;
        for (int b = 0; b < 8; b++) begin
          if (list[i].known[b] && list[i].data[8*b +: 8] !== got[8*b +: 8]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Versions of a beat, newest last, for error messages
  function automatic string history(logic [31:0] addr);
    longint unsigned key;
    string           text;
    key  = beat_key(addr);
    text = "";
    if (!image.exists(key)) begin
      return "no writes";
    end
    foreach (image[key][i]) begin
      text = {text, $sformatf(" %h(%h) from %0d ns due %0d ns;", image[key][i].data, image[key][i].known,
                              image[key][i].t_may / 1000,
                              image[key][i].t_must == NEVER ? -1 : image[key][i].t_must / 1000)};
    end
    return text;
  endfunction

  // Everything in a byte range becomes unknown (a window quarter changing mode)
  function automatic void forget(logic [31:0] first, logic [31:0] last);
    longint unsigned keys[$];
    foreach (image[key]) begin
      if (key >= beat_key(first) && key <= beat_key(last)) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      image.delete(keys[i]);
    end
  endfunction

  // A core reset empties the cache, so every beat reverts to the next level
  function automatic void core_reset();
    image.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Bench random numbers, independent of the simulator's own generator
  // --------------------------------------------------------------------------
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void reseed(int unsigned seed);
    random_state = 64'h2545_f491_4f6c_dd1d ^ {32'h9e37_79b9, seed};
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned n);
    if (n == 0) begin
      return 0;
    end
    return random32() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

endpackage

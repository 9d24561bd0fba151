// ============================================================================
// mobara_model.sv : sequential reference model of the clusterer
// ============================================================================

package mobara_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int WIRES         = 384;
  localparam int RING_SLOTS    = 8;
  localparam int CLUSTER_SLOTS = 16;
  localparam int MAX_SLOTS     = 32;
  localparam int ALARM_STAMPS  = 16;

  localparam logic [6:0] REG_ID              = 7'h00;
  localparam logic [6:0] REG_CONTROL         = 7'h01;
  localparam logic [6:0] REG_STATUS          = 7'h02;
  localparam logic [6:0] REG_CHANNEL_RADIUS  = 7'h03;
  localparam logic [6:0] REG_TIME_RADIUS     = 7'h04;
  localparam logic [6:0] REG_CORE_THRESHOLD  = 7'h05;
  localparam logic [6:0] REG_ENERGY_CUT      = 7'h06;
  localparam logic [6:0] REG_BURST_WINDOW    = 7'h07;
  localparam logic [6:0] REG_BURST_THRESHOLD = 7'h08;
  localparam logic [6:0] REG_IDLE_PERIOD     = 7'h09;
  localparam logic [6:0] REG_BIST_CONTROL    = 7'h0A;
  localparam logic [6:0] REG_BIST_RESULT     = 7'h0B;
  localparam logic [6:0] REG_HITS_ACCEPTED   = 7'h10;
  localparam logic [6:0] REG_HITS_DROPPED    = 7'h11;
  localparam logic [6:0] REG_PROMOTIONS      = 7'h12;
  localparam logic [6:0] REG_TABLE_FULL      = 7'h13;
  localparam logic [6:0] REG_RECORDS_SENT    = 7'h14;
  localparam logic [6:0] REG_BUSY_CYCLES     = 7'h15;

  localparam logic [31:0] CHIP_ID = 32'h4D43_0001;

  localparam int SLOT_FREE  = 0;
  localparam int SLOT_ROOT  = 1;
  localparam int SLOT_ALIAS = 2;

  // ==========================================================================
  // Modular tick arithmetic
  // ==========================================================================
  function automatic int tick_diff(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  function automatic logic [15:0] tick_later(logic [15:0] a, logic [15:0] b);
    return (tick_diff(a, b) > 0) ? a : b;
  endfunction

  // Age behind a reference tick at or after the tick
  function automatic int tick_age(logic [15:0] reference, logic [15:0] tick);
    logic [15:0] age;
    age = reference - tick;
    return int'(age);
  endfunction

  // First ticks are told apart by their ages behind the later last tick, since a
  // long cluster's first tick can lie more than 32,767 ticks before its last.
  function automatic logic [15:0] tick_first(logic [15:0] a, logic [15:0] b, logic [15:0] reference);
    return (tick_age(reference, a) > tick_age(reference, b)) ? a : b;
  endfunction

  // ==========================================================================
  // One stored hit
  // ==========================================================================
  class mobara_hit;
    int          id;
    int          wire_number;
    logic [15:0] tick;
    int          epoch;
    int          charge;
    int          tot;
    int          count;
    bit          core;
    bit          labeled;
    int          slot;
    bit          valid;
    int          group;
    mobara_hit   neighbors[$];
  endclass

  // ==========================================================================
  // Clusterer
  // ==========================================================================
  class mobara_model;

    // ------------------------------------------------------------ configuration
    int channel_radius;
    int time_radius;
    int core_threshold;
    int energy_cut;
    int burst_window;
    int burst_threshold;
    int idle_period;

    // ------------------------------------------------------------ control and status
    bit enabled;
    bit pipe_reset_bit;
    bit rx_reset_bit;
    bit config_refused;
    bit bist_refused;

    // ------------------------------------------------------------ counters
    longint accepted;
    longint dropped;
    longint promotions;
    longint table_full;
    longint records_sent;
    longint busy_cycles;

    // ------------------------------------------------------------ window
    mobara_hit window[WIRES][RING_SLOTS];
    int        ring_pointer[WIRES];
    int        epoch;
    logic [13:0] last_tick;
    int        next_id;

    // ------------------------------------------------------------ cluster table
    int          table_slots;
    int          slot_state[MAX_SLOTS];
    int          slot_parent[MAX_SLOTS];
    int          slot_energy[MAX_SLOTS];
    int          slot_hits[MAX_SLOTS];
    int          slot_low[MAX_SLOTS];
    int          slot_high[MAX_SLOTS];
    logic [15:0] slot_first[MAX_SLOTS];
    logic [15:0] slot_last[MAX_SLOTS];
    logic [15:0] slot_own_last[MAX_SLOTS];
    bit          slot_own_valid[MAX_SLOTS];
    logic [15:0] close_time;

    // ------------------------------------------------------------ cluster membership, for the free cases
    int          slot_group[MAX_SLOTS];
    int          group_parent[int];
    int          group_cluster[int];
    int          next_group;
    int          cluster_number;

    // ------------------------------------------------------------ output
    logic [63:0] records[$];
    logic [15:0] stamps[$];

    // ------------------------------------------------------------ statistics and free cases
    int          last_promotions;
    int          last_merges;
    int          max_promotions;
    int          free_case_a;
    int          free_case_b;
    int          free_case_d;
    int          free_case_e;
    int          new_hit_index;
    int          free_history[$];
    mobara_hit   previous_promoted[$];
    mobara_hit   history[$];

    function new(int slots = CLUSTER_SLOTS);
      table_slots = slots;
      chip_reset();
    endfunction

    // ==========================================================================
    // Resets
    // ==========================================================================
    function void chip_reset();
      channel_radius  = 1;
      time_radius     = 16;
      core_threshold  = 3;
      energy_cut      = 0;
      burst_window    = 1024;
      burst_threshold = 0;
      idle_period     = 0;
      enabled         = 0;
      pipe_reset_bit  = 0;
      rx_reset_bit    = 0;
      config_refused  = 0;
      bist_refused    = 0;
      clear_counters();
      pipe_reset();
    endfunction

    function void clear_counters();
      accepted     = 0;
      dropped      = 0;
      promotions   = 0;
      table_full   = 0;
      records_sent = 0;
      busy_cycles  = 0;
    endfunction

    // Records already queued are kept: the bench decides which of them were lost.
    function void pipe_reset();
      clear_window();
      for (int s = 0; s < table_slots; s++)
        slot_state[s] = SLOT_FREE;
      epoch      = 0;
      last_tick  = 0;
      close_time = 0;
      stamps.delete();
      previous_promoted.delete();
      free_history.delete();
    endfunction

    function void clear_window();
      for (int w = 0; w < WIRES; w++) begin
        for (int r = 0; r < RING_SLOTS; r++) begin
          if (window[w][r] != null)
            window[w][r].valid = 0;
          window[w][r] = null;
        end
        ring_pointer[w] = 0;
      end
    endfunction

    // ==========================================================================
    // Configuration and registers
    // ==========================================================================
    function void configure(int channel, int time_window, int threshold, int cut,
                            int burst_ticks, int burst_count, int idle);
      channel_radius  = (channel > 2) ? 2 : channel;
      time_radius     = time_window;
      core_threshold  = threshold;
      energy_cut      = cut;
      burst_window    = burst_ticks;
      burst_threshold = burst_count;
      idle_period     = idle;
    endfunction

    function int effective_threshold();
      return (core_threshold == 0) ? 1 : core_threshold;
    endfunction

    function int effective_burst_threshold();
      return (burst_threshold > ALARM_STAMPS) ? ALARM_STAMPS : burst_threshold;
    endfunction

    // Register write as the register file applies it
    function void write_register(logic [6:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL: begin
          if (data[1] && !pipe_reset_bit)
            pipe_reset();
          if (enabled && !data[0])
            disable_clusterer();
          if (!enabled && data[0])
            enable_clusterer();
          pipe_reset_bit = data[1];
          rx_reset_bit   = data[2];
        end
        REG_STATUS: begin
          if (data[0])
            config_refused = 0;
          if (data[1])
            bist_refused = 0;
        end
        REG_CHANNEL_RADIUS: begin
          if (enabled)
            config_refused = 1;
          else
            channel_radius = (data[1:0] == 2'd3) ? 2 : int'(data[1:0]);
        end
        REG_TIME_RADIUS: begin
          if (enabled)
            config_refused = 1;
          else
            time_radius = int'(data[7:0]);
        end
        REG_CORE_THRESHOLD: begin
          if (enabled)
            config_refused = 1;
          else
            core_threshold = int'(data[3:0]);
        end
        REG_ENERGY_CUT:      energy_cut      = int'(data[15:0]);
        REG_BURST_WINDOW:    burst_window    = int'(data[15:0]);
        REG_BURST_THRESHOLD: burst_threshold = int'(data[4:0]);
        REG_IDLE_PERIOD:     idle_period     = int'(data[23:0]);
        REG_BIST_CONTROL: begin
          if (data[0] && enabled)
            bist_refused = 1;
        end
        REG_HITS_ACCEPTED:   accepted     = 0;
        REG_HITS_DROPPED:    dropped      = 0;
        REG_PROMOTIONS:      promotions   = 0;
        REG_TABLE_FULL:      table_full   = 0;
        REG_RECORDS_SENT:    records_sent = 0;
        REG_BUSY_CYCLES:     busy_cycles  = 0;
        default: ;
      endcase
    endfunction

    // Expected read value; dynamic status and memory test bits read as 0
    function logic [31:0] expected_register(logic [6:0] address);
      case (address)
        REG_ID:              return CHIP_ID;
        REG_CONTROL:         return {29'd0, rx_reset_bit, pipe_reset_bit, enabled};
        REG_STATUS:          return {30'd0, bist_refused, config_refused};
        REG_CHANNEL_RADIUS:  return 32'(channel_radius);
        REG_TIME_RADIUS:     return 32'(time_radius);
        REG_CORE_THRESHOLD:  return 32'(core_threshold);
        REG_ENERGY_CUT:      return 32'(energy_cut);
        REG_BURST_WINDOW:    return 32'(burst_window);
        REG_BURST_THRESHOLD: return 32'(burst_threshold);
        REG_IDLE_PERIOD:     return 32'(idle_period);
        REG_BIST_CONTROL:    return 32'd0;
        REG_BIST_RESULT:     return 32'd0;
        REG_HITS_ACCEPTED:   return accepted[31:0];
        REG_HITS_DROPPED:    return dropped[31:0];
        REG_PROMOTIONS:      return promotions[31:0];
        REG_TABLE_FULL:      return table_full[31:0];
        REG_RECORDS_SENT:    return records_sent[31:0];
        REG_BUSY_CYCLES:     return busy_cycles[31:0];
        default:             return 32'd0;
      endcase
    endfunction

    function void add_dropped(int count);
      dropped += longint'(count);
    endfunction

    // ==========================================================================
    // Enable, disable and idle timer
    // ==========================================================================
    function void disable_clusterer();
      enabled = 0;
      close_all();
    endfunction

    function void enable_clusterer();
      enabled = 1;
      clear_window();
    endfunction

    function void idle_fire();
      close_all();
      epoch += 2;
      clear_window();
    endfunction

    function void close_all();
      for (int s = 0; s < table_slots; s++)
        if (slot_state[s] == SLOT_ROOT)
          close_root(s);
      for (int s = 0; s < table_slots; s++)
        slot_state[s] = SLOT_FREE;
    endfunction

    // ==========================================================================
    // Burst alarm
    // ==========================================================================
    // A stamp's age is its unsigned difference from the close time.
    function int alarm_count();
      int          count = 0;
      logic [15:0] age;
      foreach (stamps[i]) begin
        age = close_time - stamps[i];
        if (int'(age) < burst_window)
          count++;
      end
      return count;
    endfunction

    function bit alarm_expected();
      return (effective_burst_threshold() != 0) && (alarm_count() >= effective_burst_threshold());
    endfunction

    // ==========================================================================
    // Window
    // ==========================================================================
    function bit live(mobara_hit hit);
      return hit.valid && (epoch - hit.epoch >= 0) && (epoch - hit.epoch <= 1);
    endfunction

    // Neighbors in position order: wire offset first, then ring slot
    function void find_neighbors(int wire_number, logic [15:0] tick, mobara_hit center,
                                 ref mobara_hit found[$]);
      found.delete();
      for (int w = wire_number - channel_radius; w <= wire_number + channel_radius; w++) begin
        if (w < 0 || w >= WIRES)
          continue;
        for (int r = 0; r < RING_SLOTS; r++) begin
          mobara_hit hit;
          int distance;
          hit = window[w][r];
          if (hit == null)
            continue;
          if (hit == center || !live(hit))
            continue;
          distance = tick_diff(tick, hit.tick);
          if (distance < 0)
            distance = -distance;
          if (distance <= time_radius)
            found.push_back(hit);
        end
      end
    endfunction

    // ==========================================================================
    // Cluster table
    // ==========================================================================
    function int root_of(int slot);
      return (slot_state[slot] == SLOT_ALIAS) ? slot_parent[slot] : slot;
    endfunction

    function int free_slots();
      int count = 0;
      for (int s = 0; s < table_slots; s++)
        if (slot_state[s] == SLOT_FREE)
          count++;
      return count;
    endfunction

    // Slots freed by the last three new hits could still be taken in the device.
    function int recent_frees();
      int count = 0;
      foreach (free_history[i])
        if (new_hit_index - free_history[i] <= 3)
          count++;
      return count;
    endfunction

    function int allocate();
      if (free_slots() - recent_frees() <= 0)
        free_case_d++;
      for (int s = 0; s < table_slots; s++) begin
        if (slot_state[s] == SLOT_FREE) begin
          slot_state[s]     = SLOT_ROOT;
          slot_parent[s]    = s;
          slot_energy[s]    = 0;
          slot_hits[s]      = 0;
          slot_own_valid[s] = 0;
          slot_group[s]     = next_group;
          group_parent[next_group] = next_group;
          next_group++;
          return s;
        end
      end
      return -1;
    endfunction

    function void label_hit(mobara_hit hit, int target);
      int root;
      root = root_of(target);
      hit.labeled = 1;
      hit.slot    = target;
      if (slot_hits[root] == 0) begin
        slot_low[root]   = hit.wire_number;
        slot_high[root]  = hit.wire_number;
        slot_first[root] = hit.tick;
        slot_last[root]  = hit.tick;
      end else begin
        if (hit.wire_number < slot_low[root])
          slot_low[root] = hit.wire_number;
        if (hit.wire_number > slot_high[root])
          slot_high[root] = hit.wire_number;
        slot_last[root]  = tick_later(slot_last[root], hit.tick);
        slot_first[root] = tick_first(slot_first[root], hit.tick, slot_last[root]);
      end
      slot_energy[root] = (slot_energy[root] + hit.charge > 65535) ? 65535 : slot_energy[root] + hit.charge;
      slot_hits[root]   = (slot_hits[root] >= 255) ? 255 : slot_hits[root] + 1;
      if (!slot_own_valid[target])
        slot_own_last[target] = hit.tick;
      else
        slot_own_last[target] = tick_later(slot_own_last[target], hit.tick);
      slot_own_valid[target] = 1;
      hit.group = slot_group[root];
    endfunction

    function int find_group(int group);
      while (group_parent[group] != group)
        group = group_parent[group];
      return group;
    endfunction

    function int cluster_of(mobara_hit hit);
      int group;
      if (!hit.labeled)
        return -1;
      group = find_group(hit.group);
      return group_cluster.exists(group) ? group_cluster[group] : -1;
    endfunction

    function void merge_root(int from, int into);
      if (slot_hits[from] != 0) begin
        if (slot_hits[into] == 0) begin
          slot_low[into]   = slot_low[from];
          slot_high[into]  = slot_high[from];
          slot_first[into] = slot_first[from];
          slot_last[into]  = slot_last[from];
        end else begin
          if (slot_low[from] < slot_low[into])
            slot_low[into] = slot_low[from];
          if (slot_high[from] > slot_high[into])
            slot_high[into] = slot_high[from];
          slot_last[into]  = tick_later(slot_last[into], slot_last[from]);
          slot_first[into] = tick_first(slot_first[into], slot_first[from], slot_last[into]);
        end
      end
      slot_energy[into] = (slot_energy[into] + slot_energy[from] > 65535) ? 65535 : slot_energy[into] + slot_energy[from];
      slot_hits[into]   = (slot_hits[into] + slot_hits[from] > 255) ? 255 : slot_hits[into] + slot_hits[from];
      slot_state[from]  = SLOT_ALIAS;
      slot_parent[from] = into;
      for (int s = 0; s < table_slots; s++)
        if (slot_state[s] == SLOT_ALIAS && slot_parent[s] == from)
          slot_parent[s] = into;
      group_parent[find_group(slot_group[from])] = find_group(slot_group[into]);
      last_merges++;
    endfunction

    function logic [63:0] make_record(int root);
      int span;
      span = tick_age(slot_last[root], slot_first[root]);
      if (span > 255)
        span = 255;
      return {16'(slot_energy[root]), 8'(slot_hits[root]), 9'(slot_low[root]),
              9'(slot_high[root]), slot_first[root][13:0], 8'(span)};
    endfunction

    function void close_root(int root);
      group_cluster[find_group(slot_group[root])] = cluster_number;
      cluster_number++;
      if (slot_energy[root] >= energy_cut) begin
        records.push_back(make_record(root));
        stamps.push_back(close_time);
        if (stamps.size() > ALARM_STAMPS)
          void'(stamps.pop_front());
        records_sent++;
      end
      for (int s = 0; s < table_slots; s++) begin
        if (s == root || (slot_state[s] == SLOT_ALIAS && slot_parent[s] == root)) begin
          slot_state[s] = SLOT_FREE;
          free_history.push_back(new_hit_index);
        end
      end
    endfunction

    function void close_check();
      for (int s = 0; s < table_slots; s++)
        if (slot_state[s] == SLOT_ROOT && tick_age(close_time, slot_last[s]) > 2 * time_radius)
          close_root(s);
      for (int s = 0; s < table_slots; s++) begin
        if (slot_state[s] == SLOT_ALIAS && tick_age(close_time, slot_own_last[s]) > 2 * time_radius) begin
          slot_state[s] = SLOT_FREE;
          free_history.push_back(new_hit_index);
        end
      end
      while (free_history.size() > 0 && new_hit_index - free_history[0] > 3)
        void'(free_history.pop_front());
    endfunction

    // ==========================================================================
    // Labels of one probe
    // ==========================================================================
    function void decide(mobara_hit center, bit center_core, bit rescan, ref mobara_hit found[$]);
      logic [MAX_SLOTS-1:0] members;
      int target;
      int roots[$];
      int root_target;

      members = '0;
      foreach (found[i])
        if (found[i].core && found[i].labeled)
          members[found[i].slot] = 1'b1;
      if (rescan && center.labeled)
        members[center.slot] = 1'b1;
      target = -1;
      for (int s = table_slots - 1; s >= 0; s--)
        if (members[s])
          target = s;

      // non-core new hit
      if (!center_core) begin
        if (target >= 0)
          label_hit(center, target);
        return;
      end

      // core center
      if (target < 0) begin
        target = allocate();
        if (target < 0) begin
          table_full++;
          if (recent_frees() > 0)
            free_case_d++;
          return;
        end
      end
      root_target = root_of(target);
      for (int s = 0; s < table_slots; s++)
        if (members[s])
          roots.push_back(root_of(s));
      foreach (roots[i])
        if (slot_state[roots[i]] == SLOT_ROOT && roots[i] != root_target)
          merge_root(roots[i], root_target);
      if (!center.labeled)
        label_hit(center, target);
      foreach (found[i])
        if (!found[i].labeled)
          label_hit(found[i], target);
    endfunction

    // ==========================================================================
    // New hit and its rescans
    // ==========================================================================
    function void push_hit(int wire_number, int tick, int charge, int tot = 0);
      mobara_hit   hit;
      mobara_hit   replaced;
      mobara_hit   found[$];
      mobara_hit   rescan_found[$];
      mobara_hit   promoted[$];
      logic [15:0] extended;
      int          ring;

      last_promotions = 0;
      last_merges     = 0;

      // tick extension, also for a hit discarded while disabled
      if (14'(tick) < last_tick) begin
        epoch++;
        if (previous_promoted.size() > 0)
          free_case_e++;
      end
      last_tick = 14'(tick);
      extended  = {2'(epoch), 14'(tick)};
      if (!enabled) begin
        dropped++;
        previous_promoted.delete();
        return;
      end
      accepted++;
      busy_cycles += 5;
      new_hit_index++;

      // ring replacement
      ring     = ring_pointer[wire_number];
      replaced = window[wire_number][ring];
      if (replaced != null) begin
        replaced.valid = 0;
        foreach (previous_promoted[i])
          if (previous_promoted[i] == replaced)
            free_case_b++;
      end
      hit         = new;
      hit.id      = next_id++;
      hit.wire_number = wire_number;
      hit.tick    = extended;
      hit.epoch   = epoch;
      hit.charge  = charge;
      hit.tot     = tot;
      hit.valid   = 1;
      window[wire_number][ring] = hit;
      ring_pointer[wire_number] = (ring + 1) % RING_SLOTS;
      history.push_back(hit);

      // counts and promotions
      find_neighbors(wire_number, extended, hit, found);
      hit.count = (found.size() > 15) ? 15 : found.size();
      foreach (found[i]) begin
        if (found[i].count < 15)
          found[i].count++;
        if (!found[i].core && found[i].count >= effective_threshold()) begin
          found[i].core = 1;
          promoted.push_back(found[i]);
        end
        found[i].neighbors.push_back(hit);
        hit.neighbors.push_back(found[i]);
      end
      hit.core = (hit.count >= effective_threshold());
      promotions     += longint'(promoted.size());
      last_promotions = promoted.size();
      if (promoted.size() > max_promotions)
        max_promotions = promoted.size();

      decide(hit, hit.core, 0, found);

      // rescans, lowest position first
      foreach (promoted[i]) begin
        busy_cycles += 4;
        find_neighbors(promoted[i].wire_number, promoted[i].tick, promoted[i], rescan_found);
        decide(promoted[i], 1, 1, rescan_found);
      end
      previous_promoted = promoted;

      close_time = extended;
      close_check();
    endfunction

    // ==========================================================================
    // Free case (a): a non-core hit next to core hits of two closed clusters
    // ==========================================================================
    function int check_free_cases();
      int found = 0;
      foreach (history[i]) begin
        mobara_hit hit;
        int        cluster;
        int        other;
        hit     = history[i];
        cluster = cluster_of(hit);
        if (hit.core || cluster < 0)
          continue;
        foreach (hit.neighbors[j]) begin
          other = cluster_of(hit.neighbors[j]);
          if (hit.neighbors[j].core && other >= 0 && other != cluster) begin
            found++;
            break;
          end
        end
      end
      history.delete();
      free_case_a += found;
      return found;
    endfunction

    function void clear_free_cases();
      free_case_a = 0;
      free_case_b = 0;
      free_case_d = 0;
      free_case_e = 0;
    endfunction

  endclass

endpackage

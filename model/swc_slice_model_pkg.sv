// Slice reference model
package swc_slice_model_pkg;

  localparam int ROWS = 32;
  localparam int GROUPS = 32;
  localparam int SLOTS = 16;
  localparam int MACROS = 4;
  localparam int WB_ENTRIES = 12;
  localparam int WB_THRESHOLD = WB_ENTRIES / 2 < 2 ? 2 : WB_ENTRIES / 2;
  localparam int WB_AGE_LIMIT = 32;
  localparam int SLOT_HOLDOFF = 6;
  localparam int RESULT_EDGES = 5;

  // The held-read request must be up by this edge after the read's E0 load.
  // The specification bounds it only through the top's replay, so the bench
  // allows up to one edge after the slice result.
  localparam int HELD_RAISE_EDGES = 6;

  // After a release the request may stay up for two more edges, which the
  // slot holdoff covers.
  localparam int HELD_DROP_EDGES = 2;

  typedef struct {
    int          row;
    int          group;
    logic [63:0] data;
    longint      enter;
  } entry_t;

  typedef struct {
    int           row;
    int           x;
    longint       issue;
    bit           ok;
    logic [127:0] data;
  } read_t;

  typedef struct {
    longint issue;
    bit     definite;
    bit     released;
    longint must_end;
    longint may_end;
  } held_t;

  // Macro index 2 * bank + parity, which is M(bank, h)
  function automatic int macro_of(int row, int group);
    return 2 * (group % 2) + row % 2;
  endfunction

  function automatic bit is_unaligned(int x);
    return x % 8 != 0;
  endfunction

  function automatic bit [3:0] first_access(int row);
    return 4'(1 << (row % 2)) | 4'(1 << (2 + row % 2));
  endfunction

  function automatic bit [3:0] second_access(int row, int x);
    if (!is_unaligned(x))
      return 4'b0000;
    return 4'(1 << macro_of(row, x / 8));
  endfunction

  class slice_model;

    // Delays that the specification leaves open, set by the bench
    int write_delay;
    int age_edges;
    int leave_delay;

    logic [63:0] word [ROWS][GROUPS];
    bit          valid [ROWS][GROUPS];
    entry_t      entries[$];
    read_t       reads[$];
    read_t       results[$];
    held_t       held[$];
    longint      held_candidates[$];
    bit [3:0]    busy [longint];
    bit [15:0]   slot_clear [longint];
    bit          flush_at [longint];
    bit          slot_reach [longint];
    int          written [longint];
    int          count_at [longint];
    bit          slot_must [longint];
    bit          slot_may [longint];
    int          writes_total;

    function new();
      write_delay = 1;
      age_edges = WB_AGE_LIMIT;
      leave_delay = 1;
      writes_total = 0;
      foreach (valid[row, group]) begin
        valid[row][group] = 1'b0;
        word[row][group] = '0;
      end
    endfunction

    // Clear everything a vclk reset clears
    function void reset(longint at_edge);
      entries.delete();
      reads.delete();
      results.delete();
      held.delete();
      held_candidates.delete();
      busy.delete();
      slot_clear.delete();
      flush_at.delete();
      slot_reach.delete();
      written.delete();
      count_at.delete();
      slot_must.delete();
      slot_may.delete();
      foreach (valid[row, group])
        valid[row][group] = 1'b0;
    endfunction

    function void preload(int row, int group, logic [63:0] data);
      word[row][group] = data;
      valid[row][group] = 1'b1;
    endfunction

    function int count_after(longint at_edge);
      if (count_at.exists(at_edge))
        return count_at[at_edge];
      return 0;
    endfunction

    function int written_at(longint at_edge);
      if (written.exists(at_edge))
        return written[at_edge];
      return 0;
    endfunction

    function int pending_for_slot(int slot);
      int found = 0;
      foreach (entries[i])
        if (entries[i].group / 2 == slot)
          found++;
      return found;
    endfunction

    function bit pending_word(int row, int group);
      foreach (entries[i])
        if (entries[i].row == row && entries[i].group == group)
          return 1'b1;
      return 1'b0;
    endfunction

    // Record the inputs of one cycle, issued at E0 = issue
    function void add_read(int row, int x, longint issue);
      read_t read;
      read.row = row;
      read.x = x;
      read.issue = issue;
      read.ok = 1'b0;
      read.data = '0;
      reads.push_back(read);
      if (!busy.exists(issue + 2))
        busy[issue + 2] = 4'b0000;
      busy[issue + 2] |= first_access(row);
      if (!busy.exists(issue + 3))
        busy[issue + 3] = 4'b0000;
      busy[issue + 3] |= second_access(row, x);
    endfunction

    function void add_slot(longint issue);
      slot_reach[issue + 1] = 1'b1;
    endfunction

    function void add_invalidate(int slot, longint issue);
      if (!slot_clear.exists(issue + 2))
        slot_clear[issue + 2] = 16'h0000;
      slot_clear[issue + 2][slot] = 1'b1;
    endfunction

    function void add_flush(longint issue);
      flush_at[issue + 2] = 1'b1;
    endfunction

    function void add_entry(int row, int group, logic [63:0] data, longint enter);
      entry_t entry;
      entry.row = row;
      entry.group = group;
      entry.data = data;
      entry.enter = enter;
      entries.push_back(entry);
    endfunction

    // Words of a read as the lookup after edge at_edge finds them
    function void lookup(int row, int x, output bit ok, output logic [127:0] data);
      logic [191:0] pixels;
      int group = x / 8;
      int words = is_unaligned(x) ? 3 : 2;
      ok = 1'b1;
      pixels = '0;
      for (int i = 0; i < words; i++) begin
        pixels[64 * i +: 64] = word[row][(group + i) % GROUPS];
        if (!valid[row][(group + i) % GROUPS])
          ok = 1'b0;
      end
      data = pixels[8 * (x % 8) +: 128];
    endfunction

    // Advance the slice through one vclk edge
    function void step(longint at_edge);
      bit [3:0] macros_busy;
      entry_t   leaving[$];
      int       set_row[$];
      int       set_group[$];
      int       count;

      // Write the oldest entry of every free macro
      macros_busy = busy.exists(at_edge) ? busy[at_edge] : 4'b0000;
      count = 0;
      for (int macro = 0; macro < MACROS; macro++) begin
        int pick = -1;
        if (macros_busy[macro])
          continue;
        foreach (entries[i]) begin
          if (macro_of(entries[i].row, entries[i].group) == macro) begin
            pick = i;
            break;
          end
        end
        if (pick < 0 || entries[pick].enter + write_delay > at_edge)
          continue;
        word[entries[pick].row][entries[pick].group] = entries[pick].data;
        set_row.push_back(entries[pick].row);
        set_group.push_back(entries[pick].group);
        leaving.push_back(entries[pick]);
        entries.delete(pick);
        count++;
      end
      written[at_edge] = count;
      writes_total += count;

      // Clear valid bits, a set at the same edge wins
      if (flush_at.exists(at_edge)) begin
        foreach (valid[row, group])
          valid[row][group] = 1'b0;
      end
      if (slot_clear.exists(at_edge)) begin
        foreach (valid[row, group])
          if (slot_clear[at_edge][group / 2])
            valid[row][group] = 1'b0;
      end
      foreach (set_row[i])
        valid[set_row[i]][set_group[i]] = 1'b1;
      count_at[at_edge] = entries.size();

      // Look up the reads loaded at E1
      while (reads.size() > 0 && reads[0].issue + 1 <= at_edge) begin
        read_t read = reads.pop_front();
        lookup(read.row, read.x, read.ok, read.data);
        results.push_back(read);
        if (!read.ok)
          held_candidates.push_back(read.issue);
      end

      update_held(at_edge);
      if (leave_delay == 0)
        leaving.delete();
      expect_slot(at_edge, leaving);

      // Forget edges that no rule looks at any more
      busy.delete(at_edge - 8);
      slot_clear.delete(at_edge - 8);
      flush_at.delete(at_edge - 8);
      slot_reach.delete(at_edge - 8);
      written.delete(at_edge - 8);
      count_at.delete(at_edge - 8);
      slot_must.delete(at_edge - 8);
      slot_may.delete(at_edge - 8);
    endfunction

    // Held-read slot requests, raised once the buffer state around the lookup is known
    function void update_held(longint at_edge);
      while (held_candidates.size() > 0 && held_candidates[0] + 2 <= at_edge) begin
        longint issue = held_candidates.pop_front();
        int nonempty = 0;
        held_t record;
        for (longint e = issue; e <= issue + 2; e++)
          if (count_after(e) > 0)
            nonempty++;
        if (nonempty == 0)
          continue;
        record.issue = issue;
        record.definite = nonempty == 3;
        record.released = 1'b0;
        record.must_end = 0;
        record.may_end = 0;
        held.push_back(record);
      end

      foreach (held[i]) begin
        if (held[i].released)
          continue;
        if (count_after(at_edge) == 0) begin
          held[i].released = 1'b1;
          held[i].must_end = at_edge - 1 + leave_delay;
          held[i].may_end = at_edge + HELD_DROP_EDGES;
        end else if (slot_reach.exists(at_edge)) begin
          if (at_edge >= held[i].issue + 3) begin
            held[i].released = 1'b1;
            held[i].must_end = at_edge;
            held[i].may_end = at_edge + HELD_DROP_EDGES;
          end else begin
            held[i].definite = 1'b0;
          end
        end
      end
    endfunction

    // Expected slot_req loaded at edge at_edge. An entry counts from the edge
    // after it enters and, with a leave delay, up to the edge after its write.
    function void expect_slot(longint at_edge, entry_t leaving[$]);
      bit     must = 1'b0;
      bit     may;
      int     counted = leaving.size();
      longint oldest = at_edge;
      foreach (leaving[i])
        if (leaving[i].enter < oldest)
          oldest = leaving[i].enter;
      foreach (entries[i]) begin
        if (entries[i].enter < at_edge) begin
          counted++;
          if (entries[i].enter < oldest)
            oldest = entries[i].enter;
        end
      end
      if (counted >= WB_THRESHOLD)
        must = 1'b1;
      if (counted > 0 && at_edge - oldest >= age_edges)
        must = 1'b1;
      may = must;
      foreach (held_candidates[i])
        if (at_edge >= held_candidates[i] + 2)
          may = 1'b1;
      for (int i = held.size() - 1; i >= 0; i--) begin
        longint must_from = held[i].issue + HELD_RAISE_EDGES;
        if (held[i].released && at_edge > held[i].may_end) begin
          held.delete(i);
          continue;
        end
        if (at_edge >= held[i].issue + 2)
          may = 1'b1;
        if (held[i].definite && at_edge >= must_from && (!held[i].released || at_edge <= held[i].must_end))
          must = 1'b1;
      end
      slot_must[at_edge] = must;
      slot_may[at_edge] = may;
    endfunction

    // Slice result loaded at E5
    function bit result_at(longint at_edge, output bit ok, output logic [127:0] data);
      ok = 1'b0;
      data = '0;
      while (results.size() > 0 && results[0].issue + RESULT_EDGES < at_edge)
        void'(results.pop_front());
      if (results.size() > 0 && results[0].issue + RESULT_EDGES == at_edge) begin
        read_t read = results.pop_front();
        ok = read.ok;
        data = read.data;
        return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

endpackage

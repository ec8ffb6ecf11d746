// Search window reference model
package swc_model_pkg;

  localparam int ROWS = 128;
  localparam int GROUPS = 32;
  localparam int SLOTS = 16;
  localparam int BEATS = 256;
  localparam int INV_DELAY = 4;
  localparam int REFILL_TO_VALID = 485;
  localparam int KEEP_VERSIONS = 12;

  typedef enum int {
    VERSION_CLEARED,
    VERSION_PENDING,
    VERSION_ABANDONED,
    VERSION_DATA
  } version_kind_t;

  // One content of a word, in the order in which the word took them. A read
  // accepted at or after must_edge may not return an older version.
  typedef struct {
    version_kind_t kind;
    longint        must_edge;
    longint        start_edge;
    longint        data_edge;
    logic [63:0]   data;
  } word_version_t;

  class swc_window;

    word_version_t history[ROWS * GROUPS][$];
    longint prune_edge;
    int newer_returned;
    int older_returned;
    longint max_data_edge;

    function new();
      word_version_t cleared;
      cleared.kind = VERSION_CLEARED;
      cleared.must_edge = 0;
      cleared.start_edge = 0;
      cleared.data_edge = -1;
      cleared.data = '0;
      prune_edge = 0;
      max_data_edge = -1;
      newer_returned = 0;
      older_returned = 0;
      for (int word = 0; word < ROWS * GROUPS; word++)
        history[word].push_back(cleared);
    endfunction

    static function int word_index(int row, int group);
      return ((row % ROWS + ROWS) % ROWS) * GROUPS + ((group % GROUPS + GROUPS) % GROUPS);
    endfunction

    // Drop versions that no outstanding read can return any more
    function void append(int word, word_version_t version);
      history[word].push_back(version);
      while (history[word].size() > 2 && history[word][1].must_edge <= prune_edge)
        void'(history[word].pop_front());
      while (history[word].size() > KEEP_VERSIONS)
        void'(history[word].pop_front());
    endfunction

    function word_version_t newest(int word);
      return history[word][history[word].size() - 1];
    endfunction

    // Clear every word (vclk reset or completed flush)
    function void clear_all(longint at_edge);
      word_version_t cleared;
      cleared.kind = VERSION_CLEARED;
      cleared.must_edge = at_edge;
      cleared.start_edge = at_edge;
      cleared.data_edge = -1;
      cleared.data = '0;
      for (int word = 0; word < ROWS * GROUPS; word++)
        append(word, cleared);
    endfunction

    // Invalidate a slot when beat 0 of its column is accepted at edge
    function void column_start(int slot, longint at_edge);
      word_version_t pending;
      pending.kind = VERSION_PENDING;
      pending.must_edge = at_edge + INV_DELAY;
      pending.start_edge = at_edge;
      pending.data_edge = -1;
      pending.data = '0;
      for (int row = 0; row < ROWS; row++) begin
        append(word_index(row, 2 * slot), pending);
        append(word_index(row, 2 * slot + 1), pending);
      end
    endfunction

    // Fill the pending version of a beat's word; 0 when none was pending
    function bit beat(int slot, int index, logic [63:0] data, longint at_edge);
      int word;
      int last;
      word = word_index(index >> 1, 2 * slot + (index & 1));
      last = history[word].size() - 1;
      if (history[word][last].kind != VERSION_PENDING)
        return 0;
      history[word][last].kind = VERSION_DATA;
      history[word][last].data_edge = at_edge;
      history[word][last].data = data;
      return 1;
    endfunction

    // Close the pending words of a column that will never be completed
    function void abandon_column(int slot);
      for (int row = 0; row < ROWS; row++) begin
        for (int half = 0; half < 2; half++) begin
          int word;
          int last;
          word = word_index(row, 2 * slot + half);
          last = history[word].size() - 1;
          if (history[word][last].kind == VERSION_PENDING)
            history[word][last].kind = VERSION_ABANDONED;
        end
      end
    endfunction

    // Oldest version that a read accepted at accept_edge may return
    function int floor_version(int word, longint accept_edge);
      for (int index = history[word].size() - 1; index > 0; index--)
        if (history[word][index].must_edge <= accept_edge)
          return index;
      return 0;
    endfunction

    // Match the bytes of one word against the versions it may return;
    // gives the matching index less the floor, or -1
    function int match_word(int row, int group, logic [63:0] seen, logic [7:0] byte_mask,
                            longint accept_edge);
      int word;
      int first;
      logic [63:0] bit_mask;
      word = word_index(row, group);
      first = floor_version(word, accept_edge);
      for (int b = 0; b < 8; b++)
        bit_mask[8 * b +: 8] = {8{byte_mask[b]}};
      for (int index = first; index < history[word].size(); index++) begin
        if (history[word][index].kind != VERSION_DATA)
          continue;
        if (((history[word][index].data ^ seen) & bit_mask) == '0) begin
          if (history[word][index].data_edge > max_data_edge)
            max_data_edge = history[word][index].data_edge;
          return index - first;
        end
      end
      return -1;
    endfunction

    function string describe(int row, int group, longint accept_edge);
      string text;
      int word;
      word = word_index(row, group);
      text = $sformatf("row %0d group %0d floor %0d:", row % ROWS, group % GROUPS,
                       floor_version(word, accept_edge));
      foreach (history[word][index])
        text = {text, $sformatf(" [%0d %s must %0d %h]", index, history[word][index].kind.name(),
                                history[word][index].must_edge, history[word][index].data)};
      return text;
    endfunction

    // Check a 512-bit response against the request (y, x) accepted at
    // accept_edge; returns an empty string when every word matches
    function string check_response(int y, int x, logic [511:0] response, longint accept_edge);
      string errors;
      errors = "";
      max_data_edge = -1;
      for (int lane = 0; lane < 4; lane++) begin
        int row;
        logic [63:0] seen[3];
        logic [7:0] mask[3];
        int first_group;
        row = (y + lane) % ROWS;
        first_group = x >> 3;
        for (int part = 0; part < 3; part++) begin
          seen[part] = '0;
          mask[part] = '0;
        end
        for (int pixel = 0; pixel < 16; pixel++) begin
          int column;
          int part;
          column = (x + pixel) % 256;
          part = (((column >> 3) - first_group) + GROUPS) % GROUPS;
          seen[part][8 * (column & 7) +: 8] = response[128 * lane + 8 * pixel +: 8];
          mask[part][column & 7] = 1'b1;
        end
        for (int part = 0; part < 3; part++) begin
          int result;
          if (mask[part] == '0)
            continue;
          result = match_word(row, first_group + part, seen[part], mask[part], accept_edge);
          if (result < 0)
            errors = {errors, $sformatf(" lane %0d seen %h mask %b, %s;", lane, seen[part], mask[part],
                                        describe(row, first_group + part, accept_edge))};
          else if (result > 0)
            newer_returned++;
          else
            older_returned++;
        end
      end
      return errors;
    endfunction

    // Settled: the newest version has data, its column started at least the
    // refill-to-valid limit ago and its beat arrived settle_cycles ago
    function bit settled(int row, int group, longint at_edge, int settle_cycles);
      word_version_t version;
      version = newest(word_index(row, group));
      return version.kind == VERSION_DATA && version.data_edge + settle_cycles <= at_edge &&
             version.start_edge + REFILL_TO_VALID <= at_edge;
    endfunction

    // Readable: the word holds data or its beat is still to come
    function bit readable(int row, int group);
      version_kind_t kind;
      kind = newest(word_index(row, group)).kind;
      return kind == VERSION_DATA || kind == VERSION_PENDING;
    endfunction

    function bit request_settled(int y, int x, longint at_edge, int settle_cycles);
      int groups;
      groups = (x & 7) != 0 ? 3 : 2;
      for (int lane = 0; lane < 4; lane++)
        for (int part = 0; part < groups; part++)
          if (!settled(y + lane, (x >> 3) + part, at_edge, settle_cycles))
            return 0;
      return 1;
    endfunction

    function bit request_readable(int y, int x);
      int groups;
      groups = (x & 7) != 0 ? 3 : 2;
      for (int lane = 0; lane < 4; lane++)
        for (int part = 0; part < groups; part++)
          if (!readable(y + lane, (x >> 3) + part))
            return 0;
      return 1;
    endfunction

  endclass

endpackage

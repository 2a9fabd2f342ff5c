package genet_reference_pkg;

  localparam int DATA_BYTES = 30720;
  localparam int TABLE_ENTRIES = 511;
  localparam int DATASET_WORDS = 8192;
  localparam int TABLE_WORD = 7680;

  localparam int KIND_RECORD = 1;
  localparam int KIND_FILEMARK = 2;
  localparam int KIND_ACCESS_POINT = 3;
  localparam int KIND_FLUSH = 4;
  localparam int KIND_FLUSH_CHOICE = 5;

  // CRC-32C, reflected, one byte
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[0])
        value = (value >> 1) ^ 32'h82F6_3B78;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32c(input byte unsigned data[]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32c_byte(crc, data[i]);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  class genet_event;
    int kind;
    byte unsigned data[];
    int group;           // truncation group, 0 for a record that surely left the FIFO
    longint end_word;    // host word number of the record end, -1 while unsent
    bit last;            // last place where a racing flush can act
    bit whole_last;      // last data word packed whole after a dropped word

    function new(int kind);
      this.kind = kind;
      this.group = 0;
      this.end_word = -1;
    endfunction
  endclass

  class genet_reference;
    genet_event events[$];

    // OPEN HALF
    byte unsigned image[DATA_BYTES];
    int offset;
    logic [31:0] entries[$];
    int dataset_number;

    // RECORD SPANNING INTO THE NEXT HALF
    byte unsigned carry[$];
    logic [1:0] carry_kind;
    bit carry_truncated;

    // PARSER OF INGRESS WORDS
    byte unsigned open_record[$];
    int open_words;
    bit open_whole;      // a word was dropped after the last data word

    // COUNTERS SINCE CORE RESET
    longint record_count;
    longint mark_count;
    longint dataset_count;
    longint truncation_count;
    longint protocol_errors;
    int next_group;
    bit resolved[int];
    int errors;
    string note;

    function new();
      core_reset();
      next_group = 1;
    endfunction

    function void core_reset();
      events.delete();
      clear_half();
      carry.delete();
      carry_kind = 0;
      carry_truncated = 0;
      open_record.delete();
      open_words = 0;
      open_whole = 0;
      dataset_number = 0;
      record_count = 0;
      mark_count = 0;
      dataset_count = 0;
      truncation_count = 0;
      protocol_errors = 0;
      errors = 0;
    endfunction

    function void clear_half();
      for (int i = 0; i < DATA_BYTES; i++)
        image[i] = 0;
      offset = 0;
      entries.delete();
    endfunction

    // INGRESS WORD PARSER
    // Returns the event that a record end, filemark or access point creates, else null.
    function genet_event parse_word(input logic [32:0] word);
      genet_event created;
      logic [3:0] kind;
      int valid_bytes;
      created = null;
      if (!word[32]) begin
        for (int lane = 0; lane < 4; lane++)
          open_record.push_back(word[8*lane +: 8]);
        open_words++;
        open_whole = 0;
        return null;
      end
      kind = word[31:28];
      if (kind == 4'h1) begin
        if (open_words == 0) begin
          protocol_errors++;
          return null;
        end
        // Keep all four bytes of a last data word that a dropped word follows, because the chip issues that word
        // before the record end is visible
        valid_bytes = open_whole ? 4 : int'(word[1:0]) + 1;
        repeat (4 - valid_bytes)
          void'(open_record.pop_back());
        created = new(KIND_RECORD);
        created.data = new[open_record.size()];
        foreach (open_record[i])
          created.data[i] = open_record[i];
        created.whole_last = open_whole;
        open_record.delete();
        open_words = 0;
        open_whole = 0;
        events.push_back(created);
        return created;
      end
      if ((kind == 4'h2 || kind == 4'h3) && open_words == 0) begin
        created = new(kind == 4'h2 ? KIND_FILEMARK : KIND_ACCESS_POINT);
        events.push_back(created);
        return created;
      end
      protocol_errors++;
      if (open_words != 0)
        open_whole = 1;
      return null;
    endfunction

    function void push_flush();
      genet_event created;
      created = new(KIND_FLUSH);
      events.push_back(created);
    endfunction

    // A flush that races the host acts at one of the places of its group, decided by the received header
    function int new_group();
      next_group++;
      return next_group - 1;
    endfunction

    function void push_flush_choice(input int group, input bit last);
      genet_event created;
      created = new(KIND_FLUSH_CHOICE);
      created.group = group;
      created.last = last;
      events.push_back(created);
    endfunction

    // Records whose end was sent within the last window words, or not at all, may still be in the FIFO when the
    // ingress link resets. They become one group, resolved from the table of the dataset that holds them.
    function void ingress_reset(input longint words_sent, input int window);
      genet_event partial;
      int group;
      group = next_group;
      next_group++;
      foreach (events[i])
        if (events[i].kind == KIND_RECORD && events[i].group == 0)
          if (events[i].end_word < 0 || events[i].end_word >= words_sent - window)
            events[i].group = group;
      if (open_words != 0) begin
        partial = new(KIND_RECORD);
        partial.data = new[open_record.size()];
        foreach (open_record[i])
          partial.data[i] = open_record[i];
        partial.group = group;
        partial.whole_last = open_whole;
        events.push_back(partial);
      end
      open_record.delete();
      open_words = 0;
      open_whole = 0;
    endfunction

    // PACKING
    function logic [31:0] entry_word(input logic [1:0] kind, input bit truncated, input bit continued, input int at);
      return {kind, truncated, continued, 13'd0, 15'(at)};
    endfunction

    // Places bytes of one record (data and CRC) from the front of carry. Returns 1 when the half closed.
    function bit place_carry(input bit continued);
      while (carry.size() > 0) begin
        if (offset == DATA_BYTES)
          return 1;
        image[offset] = carry.pop_front();
        offset++;
      end
      entries.push_back(entry_word(carry_kind, carry_truncated, continued, offset));
      record_count++;
      if (carry_truncated)
        truncation_count++;
      return offset == DATA_BYTES || entries.size() == TABLE_ENTRIES;
    endfunction

    function bit has_content();
      return offset > 0 || entries.size() > 0;
    endfunction

    // Builds the next dataset. actual is the dataset as received, read only to resolve truncation groups.
    function void build(input logic [31:0] actual[DATASET_WORDS], output logic [31:0] expected[DATASET_WORDS],
                        output bit ok);
      bit closed;
      bit continued;
      genet_event item;
      ok = 1;
      note = "";
      closed = 0;
      clear_half();
      if (carry.size() > 0)
        closed = place_carry(1);
      while (!closed) begin
        if (events.size() == 0) begin
          ok = 0;
          note = "a dataset was sent that the model does not close";
          break;
        end
        item = events.pop_front();
        if (item.kind == KIND_FLUSH) begin
          closed = has_content();
        end else if (item.kind == KIND_FLUSH_CHOICE) begin
          if (!resolved.exists(item.group) && (item.last || int'(actual[TABLE_WORD][14:0]) == offset &&
                                                 int'(actual[TABLE_WORD][23:15]) == entries.size())) begin
            resolved[item.group] = 1;
            closed = has_content();
          end
        end else if (item.kind == KIND_FILEMARK || item.kind == KIND_ACCESS_POINT) begin
          entries.push_back(entry_word(item.kind == KIND_FILEMARK ? 2'd2 : 2'd3, 0, 0, offset));
          mark_count++;
          closed = entries.size() == TABLE_ENTRIES;
        end else begin
          if (!take_record(item, actual))
            continue;
          closed = place_carry(0);
        end
      end
      for (int word = 0; word < TABLE_WORD; word++) begin
        logic [31:0] value;
        for (int lane = 0; lane < 4; lane++)
          value[8*lane +: 8] = (4*word + lane < offset) ? image[4*word + lane] : 8'h00;
        expected[word] = value;
      end
      expected[TABLE_WORD] = {8'(dataset_number), 9'(entries.size()), 15'(offset)};
      for (int index = 1; index < 512; index++)
        expected[TABLE_WORD + index] = (index <= entries.size()) ? entries[index - 1] : 32'h0;
      if (ok) begin
        dataset_number = (dataset_number + 1) % 256;
        dataset_count++;
      end
    endfunction

    // Loads a record and its CRC into carry. Returns 0 for a record that never reached the buffer.
    function bit take_record(input genet_event item, input logic [31:0] actual[DATASET_WORDS]);
      byte unsigned kept[];
      logic [31:0] crc;
      logic [31:0] found;
      int length;
      int index;
      int expected_end;
      int taken;
      bit truncated;
      length = item.data.size();
      truncated = 0;
      if (item.group != 0) begin
        if (resolved.exists(item.group))
          return 0;
        index = entries.size() + 1;
        expected_end = offset + length + 4;
        found = (index <= int'(actual[TABLE_WORD][23:15])) ? actual[TABLE_WORD + index] : 32'h0;
        if (found[31:30] == 2'd1 && !found[29] && int'(found[14:0]) == expected_end && expected_end <= DATA_BYTES) begin
          truncated = 0;
        end else if (found[31:30] == 2'd1 && found[29]) begin
          resolved[item.group] = 1;
          taken = int'(found[14:0]) - 4 - offset;
          if (taken < 4 || taken > length || taken == length && !item.whole_last || taken % 4 != 0) begin
            errors++;
            $display("ERROR model: truncated entry %0d claims %0d bytes of a %0d-byte record at offset %0d",
                     index, taken, length, offset);
            if (taken < 1)
              taken = 1;
            if (taken > length)
              taken = length;
          end
          length = taken;
          truncated = 1;
        end else begin
          resolved[item.group] = 1;
          return 0;
        end
      end
      kept = new[length];
      for (int i = 0; i < length; i++)
        kept[i] = item.data[i];
      crc = crc32c(kept);
      carry.delete();
      foreach (kept[i])
        carry.push_back(kept[i]);
      for (int lane = 0; lane < 4; lane++)
        carry.push_back(crc[8*lane +: 8]);
      carry_kind = 2'd1;
      carry_truncated = truncated;
      return 1;
    endfunction

    // Whether any record or mark waits that a later dataset must still hold
    function bit content_pending();
      if (carry.size() > 0 || open_words != 0)
        return 1;
      foreach (events[i])
        if (events[i].kind < KIND_FLUSH && !(events[i].group != 0 && resolved.exists(events[i].group)))
          return 1;
      return 0;
    endfunction
  endclass

endpackage

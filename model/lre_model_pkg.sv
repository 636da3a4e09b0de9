// Reference model of the replication engine: table codes, copy rewrite and copy order
package lre_model_pkg;

  // Depth of the engine under test
`ifdef LRE_PUSH_DEPTH
  localparam int PUSH_DEPTH = `LRE_PUSH_DEPTH;
`else
  localparam int PUSH_DEPTH = 5;
`endif
  localparam int HW = 384 + 32 * PUSH_DEPTH;

  // ECC counter order, as the register map
  localparam int ECC_GROUP = 0;
  localparam int ECC_BRANCH = 1;
  localparam int ECC_STACK = 2;
  localparam int ECC_HEADER = 3;

  typedef struct {
    logic [119:0] data;
    bit corrected;
    bit uncorrectable;
  } decoded_t;

  typedef logic [HW-1:0] copy_header_t;

  // Extended Hamming code

  function automatic int check_bits(input int k);
    return (k == 57) ? 6 : 7;
  endfunction

  // Data bit j sits at the (j+1)-th position that is not a power of two
  function automatic int data_position(input int j);
    int position;
    position = j + 1;
    for (int i = 0; i < 8; i++)
      if ((1 << i) <= position) position++;
    return position;
  endfunction

  function automatic logic [127:0] ecc_encode(input logic [119:0] data, input int k);
    logic [127:0] word;
    logic [6:0] check;
    int r;
    word = '0;
    check = '0;
    r = check_bits(k);
    for (int j = 0; j < k; j++) begin
      word[j] = data[j];
      if (data[j]) check ^= 7'(data_position(j));
    end
    for (int i = 0; i < r; i++) word[k + i] = check[i];
    word[k + r] = ^word;
    return word;
  endfunction

  function automatic decoded_t ecc_decode(input logic [127:0] word, input int k);
    decoded_t result;
    logic [6:0] syndrome;
    logic parity;
    int r;
    int last;
    r = check_bits(k);
    last = data_position(k - 1);
    syndrome = '0;
    parity = 1'b0;
    result.data = '0;
    result.corrected = 0;
    result.uncorrectable = 0;
    for (int j = 0; j < k; j++) begin
      result.data[j] = word[j];
      if (word[j]) syndrome ^= 7'(data_position(j));
    end
    for (int i = 0; i < r; i++) syndrome[i] ^= word[k + i];
    for (int i = 0; i <= k + r; i++) parity ^= word[i];

    if (parity == 1'b0 && syndrome == 0) return result;
    if (parity == 1'b0 || int'(syndrome) > last) begin
      result.uncorrectable = 1;
      return result;
    end
    result.corrected = 1;
    for (int j = 0; j < k; j++)
      if (data_position(j) == int'(syndrome)) result.data[j] = ~result.data[j];
    return result;
  endfunction

  // Entry builders

  function automatic logic [56:0] group_data(input int base, input int count, input bit bud, input int local_port);
    logic [56:0] data;
    data = '0;
    data[9:0] = 10'(base);
    data[20:10] = 11'(count);
    data[21] = bud;
    data[29:22] = 8'(local_port);
    return data;
  endfunction

  function automatic logic [56:0] branch_data(input int port, input int next_hop, input int stack, input logic [19:0] swap);
    logic [56:0] data;
    data = '0;
    data[7:0] = 8'(port);
    data[23:8] = 16'(next_hop);
    data[32:24] = 9'(stack);
    data[52:33] = swap;
    return data;
  endfunction

  function automatic logic [119:0] stack_data(input int push, input logic [99:0] labels);
    logic [119:0] data;
    data = '0;
    data[2:0] = 3'(push);
    data[102:3] = labels;
    return data;
  endfunction

  function automatic logic [31:0] lse(input logic [19:0] label, input logic [2:0] tc, input logic s, input logic [7:0] ttl);
    return {label, tc, s, ttl};
  endfunction

  // One expected copy with its accepted alternatives
  class lre_copy;
    int header_id;
    bit starts_group;
    copy_header_t header[$];
    logic [63:0] desc[$];
    int variant[$];

    // A copy that both header variants give alike is marked -1
    function void add(copy_header_t h, logic [63:0] d, int header_variant = 0);
      foreach (header[i]) begin
        if (header[i] == h && desc[i] == d) begin
          if (variant[i] != header_variant) variant[i] = -1;
          return;
        end
      end
      header.push_back(h);
      desc.push_back(d);
      variant.push_back(header_variant);
    endfunction

    function int variant_of(copy_header_t h, logic [63:0] d);
      foreach (header[i]) if (header[i] == h && desc[i] == d) return variant[i];
      return -1;
    endfunction

    function bit accepts(copy_header_t h, logic [63:0] d);
      foreach (header[i]) if (header[i] == h && desc[i] == d) return 1;
      return 0;
    endfunction
  endclass

  class lre_header;
    int id;
    logic [383:0] window;
    logic [63:0] desc;
    longint accept_cycle;
    bit idle;
    int flip[$];

    // A header that may or may not carry the flips of an injection under traffic
    bit candidate;
    int candidate_flip[$];
    bit quarter_corrected [2][4];
    bit quarter_uncorrectable [2][4];
    realtime accept_ns;
    int clean_copies;
    int flipped_copies;
    int unclear_copies;
  endclass

  class lre_model;

    // Table words as stored, with the previous version of entries rewritten under traffic
    logic [127:0] group_word [256];
    logic [127:0] branch_word [512];
    logic [127:0] stack_word [2][512];
    logic [127:0] group_old [256];
    logic [127:0] branch_old [512];
    logic [127:0] stack_old [512];
    bit group_written [256];
    bit branch_written [512];
    bit stack_written [512];
    int group_old_before [256];
    int branch_old_before [512];
    int stack_old_before [512];

    // Register state
    int unsigned ecc_corrected [4];
    int unsigned ecc_uncorrectable [4];
    int unsigned copy_count;
    int table_flip [$];
    int header_flip [$];
    bit window_open;
    int window_flip [$];
    lre_header window_headers [$];

    // Scoreboard
    lre_header pending [$];
    lre_copy expected [$];
    lre_header current;
    int next_id;
    int copies_matched;
    int headers_accepted;
    string last_error;
    string model_errors [$];

    function new();
      foreach (group_written[i]) begin
        group_written[i] = 0;
        group_old_before[i] = 0;
      end
      foreach (branch_written[i]) begin
        branch_written[i] = 0;
        branch_old_before[i] = 0;
        stack_written[i] = 0;
        stack_old_before[i] = 0;
      end
      next_id = 0;
      copies_matched = 0;
      headers_accepted = 0;
      core_reset();
    endfunction

    // Core reset drops every header and clears counters and injection
    function void core_reset();
      foreach (ecc_corrected[i]) begin
        ecc_corrected[i] = 0;
        ecc_uncorrectable[i] = 0;
      end
      copy_count = 0;
      table_flip.delete();
      header_flip.delete();
      window_open = 0;
      window_flip.delete();
      pending.delete();
      expected.delete();
      current = null;
    endfunction

    function void count_ecc(int memory, bit corrected, bit uncorrectable);
      if (corrected && ecc_corrected[memory] < 32'hFFFF) ecc_corrected[memory]++;
      if (uncorrectable && ecc_uncorrectable[memory] < 32'hFFFF) ecc_uncorrectable[memory]++;
    endfunction

    function logic [31:0] ecc_register(int memory);
      return {ecc_uncorrectable[memory][15:0], ecc_corrected[memory][15:0]};
    endfunction

    // Register writes that the engine mirrors

    function void set_inject(logic [31:0] value);
      table_flip.delete();
      header_flip.delete();
      // A bit named by both enables flips once
      if (value[31]) begin
        if (value[9]) header_flip.push_back(int'(value[8:0]));
        if (value[25] && !(value[9] && value[24:16] == value[8:0])) header_flip.push_back(int'(value[24:16]));
      end else begin
        if (value[9]) table_flip.push_back(int'(value[8:0]));
        if (value[25] && !(value[9] && value[24:16] == value[8:0])) table_flip.push_back(int'(value[24:16]));
      end
    endfunction

    // Backdoor upsets of the next header word, on top of any injection
    function void upset_header(logic [255:0] mask);
      for (int b = 0; b < 256; b++) begin
        if (mask[b]) begin
          header_flip.push_back(b);
          header_flip.push_back(256 + b);
        end
      end
    endfunction

    // Header injection written under traffic. The target is only known from the copies,
    // so every header taken while the window is open is expanded with and without the
    // flips, and settle() counts the variant that was seen.
    function void open_window(logic [31:0] value);
      set_inject(value);
      window_flip = header_flip;
      header_flip.delete();
      window_headers.delete();
      window_open = 1;
    endfunction

    function void close_window();
      window_open = 0;
    endfunction

    function void settle(lre_header h, int header_variant);
      for (int q = 0; q < 4; q++)
        count_ecc(ECC_HEADER, h.quarter_corrected[header_variant][q], h.quarter_uncorrectable[header_variant][q]);
    endfunction

    function logic [31:0] inject_after_use(logic [31:0] value);
      return value & ~32'h0200_0200;
    endfunction

    // Headers accepted before the write was acknowledged may still see the old word
    function void table_write(int table_id, int index, logic [127:0] data);
      logic [127:0] word;
      if (table_id <= 1) begin
        word[63:0] = 64'(ecc_encode(120'(data[56:0]), 57));
        word[127:64] = 64'(ecc_encode(120'(data[120:64]), 57));
      end else begin
        word = ecc_encode(data[119:0], 120);
      end
      foreach (table_flip[i]) if (table_flip[i] < 128) word[table_flip[i]] = ~word[table_flip[i]];
      table_flip.delete();

      case (table_id)
        0: begin
          index = index % 256;
          group_old[index] = group_word[index];
          group_old_before[index] = group_written[index] ? next_id : 0;
          group_word[index] = word;
          group_written[index] = 1;
        end
        1: begin
          index = index % 512;
          branch_old[index] = branch_word[index];
          branch_old_before[index] = branch_written[index] ? next_id : 0;
          branch_word[index] = word;
          branch_written[index] = 1;
        end
        default: begin
          index = index % 512;
          stack_old[index] = stack_word[0][index];
          stack_old_before[index] = stack_written[index] ? next_id : 0;
          stack_word[0][index] = word;
          stack_word[1][index] = word;
          stack_written[index] = 1;
        end
      endcase
    endfunction

    function logic [127:0] table_raw(int table_id, int index);
      case (table_id)
        0: return group_word[index % 256];
        1: return branch_word[index % 512];
        2: return stack_word[0][index % 512];
        default: return stack_word[1][index % 512];
      endcase
    endfunction

    // Header input

    function lre_header accept(logic [383:0] window, logic [63:0] desc, longint cycle);
      lre_header h;
      h = new();
      h.id = next_id++;
      h.window = window;
      h.desc = desc;
      h.accept_cycle = cycle;
      h.idle = 0;
      h.clean_copies = 0;
      h.flipped_copies = 0;
      h.unclear_copies = 0;
      h.flip = header_flip;
      header_flip.delete();
      h.candidate = window_open;
      if (window_open) begin
        h.candidate_flip = window_flip;
        window_headers.push_back(h);
      end
      pending.push_back(h);
      headers_accepted++;
      return h;
    endfunction

    // Copy building

    function void fill_branch_copy(lre_copy c, int id, logic [383:0] window, logic [31:0] handle, bit header_error,
                                   logic [127:0] branch_codeword, bit first, bit last, int header_variant = 0);
      decoded_t branch;
      decoded_t stack_word_read;
      logic [127:0] stack_words [$];
      logic [31:0] top;
      logic [7:0] ttl;
      logic [63:0] desc;
      copy_header_t header;
      int push;
      bit error;

      branch = ecc_decode(branch_codeword, 57);
      top = window[383:352];
      ttl = (top[7:0] == 0) ? 8'd0 : top[7:0] - 8'd1;

      // Unrewritten copy with port and next hop zero
      if (branch.uncorrectable) begin
        c.add({window, {(HW - 384){1'b0}}}, {handle, 8'h00, 16'h0000, 3'd0, 1'b0, 1'b1, 1'b0, first, last}, header_variant);
        return;
      end

      stack_words.push_back(stack_word[0][branch.data[32:24]]);
      if (id < stack_old_before[branch.data[32:24]]) stack_words.push_back(stack_old[branch.data[32:24]]);
      foreach (stack_words[s]) begin
        stack_word_read = ecc_decode(stack_words[s], 120);
        push = int'(stack_word_read.data[2:0]);
        error = header_error;
        if (stack_word_read.uncorrectable || push > PUSH_DEPTH) begin
          push = 0;
          error = 1;
        end

        header = '0;
        header[HW-1 -: 32] = lse(branch.data[52:33], top[11:9], top[8], ttl);
        header[HW-33 -: 352] = window[351:0];
        for (int n = push - 1; n >= 0; n--) begin
          header = header >> 32;
          header[HW-1 -: 32] = lse(stack_word_read.data[3 + 20 * n +: 20], top[11:9], 1'b0, ttl);
        end
        desc = {handle, branch.data[7:0], branch.data[23:8], 3'(push), 1'b0, error, 1'(top[7:0] <= 8'd1), first, last};
        c.add(header, desc, header_variant);
      end
    endfunction

    // Turn a header into its copies, in job order
    function void expand(lre_header h);
      logic [447:0] stored;
      logic [447:0] read_back;
      logic [127:0] codeword;
      logic [127:0] group_words [$];
      logic [383:0] window [2];
      logic [31:0] handle [2];
      bit header_error [2];
      int flips [$];
      int variants;
      decoded_t quarter;
      decoded_t entry;
      decoded_t groups [$];
      int group_index;
      int count;
      bit bud;

      // Header ring word as read, and as read with the window's flips
      stored = {h.window, h.desc};
      variants = h.candidate ? 2 : 1;
      for (int r = 0; r < variants; r++) begin
        flips = h.flip;
        if (r == 1) flips = {flips, h.candidate_flip};
        header_error[r] = 0;
        for (int q = 0; q < 4; q++) begin
          codeword = ecc_encode(120'(stored[112 * q +: 112]), 112);
          foreach (flips[i])
            if (flips[i] >= 120 * q && flips[i] < 120 * q + 120) codeword[flips[i] - 120 * q] = ~codeword[flips[i] - 120 * q];
          quarter = ecc_decode(codeword, 112);
          read_back[112 * q +: 112] = quarter.data[111:0];
          h.quarter_corrected[r][q] = quarter.corrected;
          h.quarter_uncorrectable[r][q] = quarter.uncorrectable;
          header_error[r] |= quarter.uncorrectable;
        end
        window[r] = read_back[447:64];
        handle[r] = read_back[63:32];
      end

      // Group entry, both versions while a write is in flight
      group_index = int'(h.desc[8:0]);
      group_words.push_back(group_word[group_index / 2]);
      if (h.id < group_old_before[group_index / 2]) group_words.push_back(group_old[group_index / 2]);
      foreach (group_words[v]) groups.push_back(ecc_decode(group_words[v] >> (64 * (group_index % 2)), 57));
      entry = groups[0];
      count_ecc(ECC_GROUP, entry.corrected, entry.uncorrectable);
      foreach (groups[v])
        if (groups[v].uncorrectable != entry.uncorrectable || groups[v].data[21:10] != entry.data[21:10])
          model_errors.push_back($sformatf("group %0d rewritten under traffic with another shape", group_index));

      count = int'(entry.data[20:10]);
      bud = entry.data[21];
      if (entry.uncorrectable) begin
        count = 0;
        bud = 1;
      end

      // The discard job of an empty group reads its header too. A candidate is counted
      // once its variant is known.
      if (!h.candidate) settle(h, 0);
      if (count == 0 && !bud) return;

      // Group entry that could not be corrected gives one unrewritten copy
      if (entry.uncorrectable) begin
        lre_copy c;
        c = new();
        c.header_id = h.id;
        c.starts_group = 1;
        for (int r = 0; r < variants; r++)
          c.add({window[r], {(HW - 384){1'b0}}}, {handle[r], 8'h00, 16'h0000, 3'd0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1}, r);
        expected.push_back(c);
        return;
      end

      // Local copy first
      if (bud) begin
        lre_copy c;
        c = new();
        c.header_id = h.id;
        c.starts_group = 1;
        for (int r = 0; r < variants; r++)
          foreach (groups[v])
            c.add({window[r][351:0], {(HW - 352){1'b0}}},
                  {handle[r], groups[v].data[29:22], 16'h0000, 3'd0, 1'b1, header_error[r], 1'b0, 1'b1, 1'(count == 0)}, r);
        expected.push_back(c);
      end

      // Branches in list order, wrapping at entry 1,023
      for (int i = 0; i < count; i++) begin
        lre_copy c;
        c = new();
        c.header_id = h.id;
        c.starts_group = (i == 0) && !bud;
        foreach (groups[v]) begin
          int e;
          logic [127:0] words [$];
          e = (int'(groups[v].data[9:0]) + i) % 1024;
          words.push_back(branch_word[e / 2]);
          if (h.id < branch_old_before[e / 2]) words.push_back(branch_old[e / 2]);
          for (int r = 0; r < variants; r++)
            foreach (words[b])
              fill_branch_copy(c, h.id, window[r], handle[r], header_error[r], words[b] >> (64 * (e % 2)), c.starts_group,
                               i == count - 1, r);
          if (v == 0) begin
            decoded_t branch;
            branch = ecc_decode(words[0] >> (64 * (e % 2)), 57);
            count_ecc(ECC_BRANCH, branch.corrected, branch.uncorrectable);
            if (!branch.uncorrectable) begin
              decoded_t stack_read;
              stack_read = ecc_decode(stack_word[0][branch.data[32:24]], 120);
              count_ecc(ECC_STACK, stack_read.corrected, stack_read.uncorrectable);
            end
          end
        end
        expected.push_back(c);
      end
    endfunction

    // Next expected copy, expanding waiting headers as needed
    function lre_copy peek();
      while (expected.size() == 0 && pending.size() > 0) begin
        current = pending.pop_front();
        expand(current);
      end
      if (expected.size() == 0) return null;
      return expected[0];
    endfunction

    // Returns the matched copy, or null with last_error set
    function lre_copy check_copy(int lane, copy_header_t header, logic [63:0] desc);
      lre_copy c;
      c = peek();
      if (c == null) begin
        last_error = $sformatf("lane %0d sent a copy that no header asked for: desc %h", lane, desc);
        return null;
      end
      if (!c.accepts(header, desc)) begin
        last_error = $sformatf("lane %0d copy of header %0d wrong\n  got  desc %h header %h\n  want desc %h header %h",
                               lane, c.header_id, desc, header, c.desc[0], c.header[0]);
        void'(expected.pop_front());
        return null;
      end
      void'(expected.pop_front());
      if (current.candidate) begin
        case (c.variant_of(header, desc))
          0: current.clean_copies++;
          1: current.flipped_copies++;
          default: current.unclear_copies++;
        endcase
      end
      copies_matched++;
      copy_count++;
      return c;
    endfunction

    // Headers still owed copies once the engine has drained
    function int owed();
      void'(peek());
      return expected.size();
    endfunction

  endclass

endpackage

package pfe_model_pkg;

  localparam int PIPES = 4;
  localparam int COUNTERS = 16;

  // figures from the interface specification
  localparam int QUEUE_ENTRIES = 32;
  localparam int TAGS = 128;
  localparam int MERGE_DEPTH = 5;
  localparam int FOLD_BUFFER = 2;
  localparam int NATIVE_BUFFER = 2;
  localparam int FOLD_LATENCY = 6;
  localparam int NATIVE_LATENCY = 1;
  localparam int LOAD_CORE_CYCLES = 5;
  localparam int SNAPSHOT_RING_CYCLES = 12;
  localparam int RELOAD_RING_CYCLES = 12;
  localparam int COPY_AGE_CORE_CYCLES = 4;

  localparam logic [7:0] NODE_ID = 8'h50;
  localparam logic [7:0] REG_ENABLE = 8'h00;
  localparam logic [7:0] REG_SNAPSHOT = 8'h01;
  localparam logic [7:0] REG_QUANTUM = 8'h08;
  localparam logic [7:0] REG_COUNTER = 8'h40;

  localparam logic [3:0] ENABLE_RESET = 4'hf;
  localparam logic [15:0] QUANTUM_RESET = 16'h0101;

  // counter index is 4 * pipe + kind
  localparam int FOLD_IN = 0;
  localparam int NATIVE_IN = 1;
  localparam int FOLD_OUT = 2;
  localparam int NATIVE_OUT = 3;

  typedef logic [255:0] slot_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
    logic ack;
  } ring_access_t;

  typedef struct packed {
    slot_t slot;
    logic [63:0] accept_edge;
  } expected_t;

  typedef logic [31:0] counter_set_t [COUNTERS];

  function automatic int effective_quantum(logic [7:0] quantum);
    return (quantum == 8'd0) ? 1 : int'(quantum);
  endfunction

  function automatic slot_t folded_slot(int source, logic [55:0] desc, logic [191:0] meta);
    return {6'b0, 2'(source), desc, meta};
  endfunction

  function automatic bit is_folded(slot_t slot);
    return slot[255:250] == 6'b0;
  endfunction

  function automatic string counter_name(int index);
    string kinds [4] = '{"FOLD_IN", "NATIVE_IN", "FOLD_OUT", "NATIVE_OUT"};
    return $sformatf("%s_%0d", kinds[index % 4], index / 4);
  endfunction

  class pfe_model;

    expected_t fold_expected [PIPES * PIPES][$];
    expected_t native_expected [PIPES][$];
    logic [31:0] counter [COUNTERS];

    logic [3:0] enable;
    logic [15:0] quantum [PIPES];
    logic [31:0] copy [COUNTERS];
    bit copy_known;

    function new();
      core_reset();
      ring_reset();
    endfunction

    // core state

    function void core_reset();
      foreach (fold_expected[i]) fold_expected[i].delete();
      foreach (native_expected[i]) native_expected[i].delete();
      foreach (counter[i]) counter[i] = 32'd0;
    endfunction

    function void fold_accept(int source, int destination, logic [55:0] desc, logic [191:0] meta,
                              longint edge_index);
      expected_t entry;
      entry.slot = folded_slot(source, desc, meta);
      entry.accept_edge = 64'(edge_index);
      fold_expected[source * PIPES + destination].push_back(entry);
      counter[source * 4 + FOLD_IN] += 1;
    endfunction

    function void native_accept(int pipe, slot_t data, longint edge_index);
      expected_t entry;
      entry.slot = data;
      entry.accept_edge = 64'(edge_index);
      native_expected[pipe].push_back(entry);
      counter[pipe * 4 + NATIVE_IN] += 1;
    endfunction

    // A delivered slot must be the oldest outstanding one of its order class. On a mismatch the
    // queue is searched so that the report says whether slots were lost or the slot is foreign.
    function string deliver(int pipe, slot_t data, longint edge_index, output longint latency,
                            output int source);
      int index;
      int found;
      expected_t entry;
      latency = -1;
      source = -1;
      if (is_folded(data)) begin
        source = int'(data[249:248]);
        index = source * PIPES + pipe;
        counter[pipe * 4 + FOLD_OUT] += 1;
        found = -1;
        foreach (fold_expected[index][k]) begin
          if (found < 0 && fold_expected[index][k].slot == data) found = k;
        end
        if (found < 0) begin
          return $sformatf("merged%0d: folded slot from source %0d matches no accepted fold (duplicated or invented), seq %0h",
                           pipe, source, data[247:232]);
        end
        entry = fold_expected[index][found];
        latency = edge_index - longint'(entry.accept_edge);
        for (int k = 0; k <= found; k++) void'(fold_expected[index].pop_front());
        if (found > 0) begin
          return $sformatf("merged%0d: %0d older folds from source %0d were skipped (lost or reordered)",
                           pipe, found, source);
        end
      end else begin
        counter[pipe * 4 + NATIVE_OUT] += 1;
        found = -1;
        foreach (native_expected[pipe][k]) begin
          if (found < 0 && native_expected[pipe][k].slot == data) found = k;
        end
        if (found < 0) begin
          return $sformatf("merged%0d: native slot matches no accepted native slot (duplicated, corrupted or invented)",
                           pipe);
        end
        entry = native_expected[pipe][found];
        latency = edge_index - longint'(entry.accept_edge);
        for (int k = 0; k <= found; k++) void'(native_expected[pipe].pop_front());
        if (found > 0) begin
          return $sformatf("merged%0d: %0d older native slots were skipped (lost or reordered)", pipe, found);
        end
      end
      return "";
    endfunction

    function int outstanding();
      int total = 0;
      foreach (fold_expected[i]) total += fold_expected[i].size();
      foreach (native_expected[i]) total += native_expected[i].size();
      return total;
    endfunction

    function int fold_outstanding(int source, int destination);
      return fold_expected[source * PIPES + destination].size();
    endfunction

    function string outstanding_report();
      string text = "";
      foreach (fold_expected[i]) begin
        if (fold_expected[i].size() != 0) begin
          text = {text, $sformatf(" fold %0d->%0d: %0d", i / PIPES, i % PIPES, fold_expected[i].size())};
        end
      end
      foreach (native_expected[i]) begin
        if (native_expected[i].size() != 0) begin
          text = {text, $sformatf(" native %0d: %0d", i, native_expected[i].size())};
        end
      end
      return text;
    endfunction

    // ring registers

    function void ring_reset();
      enable = ENABLE_RESET;
      foreach (quantum[i]) quantum[i] = QUANTUM_RESET;
      foreach (copy[i]) copy[i] = 32'd0;
      copy_known = 1'b1;
    endfunction

    // Returns the access that leaves the node. The bits of check_mask are the data bits whose value
    // the model knows, because busy and a copy in flight depend on the crossing's timing.
    function ring_access_t serve(ring_access_t access, output bit served, output logic [31:0] check_mask);
      ring_access_t result = access;
      logic [7:0] address;
      served = 1'b0;
      check_mask = 32'hffff_ffff;
      if (!access.valid) return '0;
      if (access.addr[15:8] != NODE_ID) return access;
      address = access.addr[7:0];
      if (address == REG_ENABLE) begin
        served = 1'b1;
        if (access.write) enable = access.data[3:0];
        else result.data = {28'd0, enable};
      end else if (address == REG_SNAPSHOT) begin
        served = 1'b1;
        if (!access.write) begin
          result.data = 32'd0;
          check_mask = 32'hffff_fffe;
        end
      end else if (address >= REG_QUANTUM && address < REG_QUANTUM + 8'(PIPES)) begin
        served = 1'b1;
        if (access.write) quantum[address - REG_QUANTUM] = access.data[15:0];
        else result.data = {16'd0, quantum[address - REG_QUANTUM]};
      end else if (address >= REG_COUNTER && address < REG_COUNTER + 8'(COUNTERS)) begin
        if (access.write) return access;
        served = 1'b1;
        result.data = copy[address - REG_COUNTER];
        if (!copy_known) check_mask = 32'd0;
      end else begin
        return access;
      end
      result.ack = 1'b1;
      return result;
    endfunction

    // Both sides backlogged: every folded run holds the folded quantum and every native run the
    // native quantum. The first and last runs of the window are cut by it and are not judged. A
    // quantum loaded during the window moves each side from its old run length to its new one once.
    function string check_drr_runs(bit folded_sequence[$], logic [15:0] old_value, logic [15:0] new_value);
      int old_length [2];
      int new_length [2];
      bit switched [2];
      int run_length;
      int runs = 0;
      bit [1:0] seen = 2'b00;
      int first_end = 0;
      bit side;
      old_length[0] = effective_quantum(old_value[15:8]);
      old_length[1] = effective_quantum(old_value[7:0]);
      new_length[0] = effective_quantum(new_value[15:8]);
      new_length[1] = effective_quantum(new_value[7:0]);
      switched[0] = old_length[0] == new_length[0];
      switched[1] = old_length[1] == new_length[1];
      if (folded_sequence.size() == 0) return "no slot delivered";
      while (first_end < folded_sequence.size() && folded_sequence[first_end] == folded_sequence[0])
        first_end++;
      run_length = 0;
      for (int k = first_end; k < folded_sequence.size() - 1; k++) begin
        run_length++;
        if (folded_sequence[k + 1] != folded_sequence[k]) begin
          side = folded_sequence[k];
          if (run_length == new_length[side] && !switched[side]) begin
            switched[side] = 1'b1;
          end else if (run_length != (switched[side] ? new_length[side] : old_length[side])) begin
            return $sformatf("%s run of %0d slots, quantum %0d", side ? "folded" : "native", run_length,
                             switched[side] ? new_length[side] : old_length[side]);
          end
          seen[side] = 1'b1;
          runs++;
          run_length = 0;
        end
      end
      if (runs < 4 || seen != 2'b11) begin
        return $sformatf("only %0d complete runs in %0d slots", runs, folded_sequence.size());
      end
      if (!switched[0] || !switched[1]) return "the new quantum never took effect";
      return "";
    endfunction

  endclass

endpackage

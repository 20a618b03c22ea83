package awsb_model_pkg;

  // READ COUNTS
  // A model registers its instance path once and then counts every read.
  string       model_path  [$];
  int unsigned model_reads [$];

  function automatic int register_model(string path);
    model_path.push_back(path);
    model_reads.push_back(0);
    return model_path.size() - 1;
  endfunction

  function automatic void count_read(int id);
    model_reads[id]++;
  endfunction

  // Reads of every registered model whose path ends with suffix, and how many models matched.
  function automatic longint reads_of(string suffix, output int models);
    longint total;
    total = 0;
    models = 0;
    foreach (model_path[id]) begin
      if (model_path[id].len() >= suffix.len() &&
          model_path[id].substr(model_path[id].len() - suffix.len(), model_path[id].len() - 1) == suffix) begin
        total += longint'(model_reads[id]);
        models++;
      end
    end
    return total;
  endfunction

  // FLIP BY CONTENT
  // The next read of a data macro word equal to word_match returns it with bit word_bit inverted, so a test
  // can hit one line of a write without knowing the bank and index that the allocator chose. Two designs
  // run side by side read the word in the same time step, so a second read in that step is flipped too.
  bit           word_armed = 1'b0;
  logic [127:0] word_match = '0;
  int unsigned  word_bit   = 0;
  int unsigned  word_done  = 0;
  realtime      word_time  = -1.0;
  bit           word_again = 1'b0;

  function automatic bit take_word_flip(logic [127:0] word);
    if (word_armed && word == word_match) begin
      word_armed = 1'b0;
      word_done++;
      word_time  = $realtime;
      word_again = 1'b1;
      return 1'b1;
    end
    if (word_again && $realtime == word_time && word == word_match) begin
      word_again = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

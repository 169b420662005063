// One lookup bank: three match SRAMs, priority encoder and action SRAM.
module tcam_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP
  input  logic        lookup_wake,
  input  logic        lookup_valid,
  input  logic [23:0] lookup_key,
  input  logic [5:0]  lookup_tag,         // {tile, context}
  output logic        result_valid,
  output logic [5:0]  result_tag,
  output logic        result_hit,
  output logic [24:0] result_action,

  // TABLE WRITE
  input  logic        table_write_pending,
  input  logic [1:0]  table_write_select,  // 0 to 2 match SRAM, 3 action SRAM
  input  logic [7:0]  table_write_address,
  input  logic [31:0] table_write_data,
  output logic        table_write_done,

  // BIST
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_action_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  output logic [3:0]  bist_mismatch
);

  logic        bank_clk;                  // valid bits, write done and BIST compare
  logic        match_clk;                 // match SRAMs and the match tag
  logic        action_clk;                // action SRAM and the action tag
  logic        result_clk;                // result registers

  logic        match_valid;               // match words on the SRAM outputs
  logic [5:0]  match_tag;
  logic        action_valid;              // action word on the SRAM output
  logic [5:0]  action_tag;
  logic        action_hit;

  logic [31:0] match_word [3];
  logic [31:0] match_vector;
  logic        hit;
  logic [4:0]  entry;
  logic        action_read;
  logic [45:0] action_word;

  logic [2:0]  match_write;
  logic        action_write;
  logic        write_allowed;

  logic [2:0]  match_enable;
  logic        match_write_enable;
  logic [7:0]  match_address [3];
  logic [31:0] match_write_data;
  logic        action_enable;
  logic        action_write_enable;
  logic [4:0]  action_address;
  logic [45:0] action_write_data;

  logic        bist_match_read;
  logic        bist_action_read;
  logic        bist_expect;

  // BANK CLOCK GATES
  // The bank gate stays open while a lookup is anywhere in the pipeline, so that each valid bit
  // is cleared behind it. Each stage's SRAM and data registers take the clock only in the cycle
  // that can load them, and the SRAM outputs then change only after a read.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | lookup_wake | match_valid | action_valid | result_valid | table_write_pending | bist_active),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (~rst_n | lookup_wake | table_write_pending | bist_active),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  clock_gate u_action_gate (
    .clk         (clk),
    .enable      (~rst_n | match_valid | table_write_pending | bist_active),
    .test_enable (scan_en),
    .gated_clk   (action_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~rst_n | action_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // TABLE WRITE SLOT
  // A match SRAM is free when no lookup is granted this cycle, the action SRAM when no hit reads it.
  // The done flag blocks a second write while the pending bit is still on its way back.
  assign write_allowed = table_write_pending & ~table_write_done;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      match_write[j] = write_allowed & ~lookup_valid & (table_write_select == 2'(j));
    end
  end

  assign action_write = write_allowed & ~action_read & (table_write_select == 2'd3);

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      table_write_done <= 1'b0;
    end else begin
      table_write_done <= |match_write | action_write;
    end
  end

  // MATCH SRAMS
  // Lookups and table writes never occur during BIST, so the BIST select sits off the key path.
  assign match_write_enable = ~lookup_valid & (~bist_active | bist_write);
  assign match_write_data   = bist_active ? {32{bist_data}} : table_write_data;

  for (genvar j = 0; j < 3; j++) begin : g_match
    assign match_enable[j]  = lookup_valid | match_write[j] | bist_enable;
    assign match_address[j] = lookup_valid ? lookup_key[8*j +: 8] : (bist_active ? bist_address : table_write_address);

    sram_256x32 u_sram (
      .clk        (match_clk),
      .enable     (match_enable[j]),
      .write      (match_write_enable),
      .address    (match_address[j]),
      .write_data (match_write_data),
      .read_data  (match_word[j])
    );
  end

  // AND AND PRIORITY ENCODE
  assign match_vector = match_word[0] & match_word[1] & match_word[2];
  assign hit          = |match_vector;

  always_comb begin
    entry = '0;
    for (int e = 31; e >= 0; e--) begin
      if (match_vector[e]) begin
        entry = 5'(e);
      end
    end
  end

  // ACTION SRAM
  assign action_read         = match_valid & hit;
  assign action_enable       = action_read | action_write | bist_action_enable;
  assign action_write_enable = ~action_read & (~bist_active | bist_write);
  assign action_address      = action_read ? entry : (bist_active ? bist_address[4:0] : table_write_address[4:0]);
  assign action_write_data   = bist_active ? {46{bist_data}} : {21'd0, table_write_data[24:0]};

  sram_32x46 u_action (
    .clk        (action_clk),
    .enable     (action_enable),
    .write      (action_write_enable),
    .address    (action_address),
    .write_data (action_write_data),
    .read_data  (action_word)
  );

  // LOOKUP PIPELINE
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      match_valid  <= 1'b0;
      action_valid <= 1'b0;
      action_hit   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      match_valid  <= lookup_valid;
      action_valid <= match_valid;
      action_hit   <= action_read;
      result_valid <= action_valid;
    end
  end

  always_ff @(posedge match_clk) begin
    match_tag <= lookup_tag;
  end

  always_ff @(posedge action_clk) begin
    action_tag <= match_tag;
  end

  // The result fields are read only with result_valid.
  always_ff @(posedge result_clk) begin
    result_tag    <= action_tag;
    result_hit    <= action_hit;
    result_action <= action_hit ? action_word[24:0] : 25'd0;
  end

  // BIST COMPARE
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      bist_match_read  <= 1'b0;
      bist_action_read <= 1'b0;
    end else begin
      bist_match_read  <= bist_enable & ~bist_write;
      bist_action_read <= bist_action_enable & ~bist_write;
    end
  end

  always_ff @(posedge bank_clk) begin
    bist_expect <= bist_data;
    for (int j = 0; j < 3; j++) begin
      bist_mismatch[j] <= bist_match_read & |(match_word[j] ^ {32{bist_expect}});
    end
    bist_mismatch[3] <= bist_action_read & |(action_word ^ {46{bist_expect}});
  end

  // SRAM ENABLE RULE
  // The stage gates are stated from the grant and the pipeline's valid bits, not from the
  // wake that opens the match gate.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!u_match_gate.enable || lookup_valid || table_write_pending || bist_active)
        else $error("match SRAMs clocked without a lookup, table write or BIST");
      assert (!u_action_gate.enable || match_valid || table_write_pending || bist_active)
        else $error("action SRAM clocked without a match word, table write or BIST");
      assert (!u_result_gate.enable || action_valid) else $error("result registers clocked without an action word");
      for (int j = 0; j < 3; j++) begin
        assert (!match_enable[j] || lookup_valid || match_write[j] || bist_active);
      end
      assert (!action_enable || action_read || action_write || bist_active);
    end
  end

endmodule

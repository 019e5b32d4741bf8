// ----------------------------------------------------------------------------
// tb_convert.sv  Float converters and frame addressing against the golden
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_convert;

  logic signed [15:0]  pack_re;
  logic signed [15:0]  pack_im;
  logic [31:0]         pack_word;
  logic [31:0]         unpack_word;
  logic [4:0]          unpack_scale;
  logic signed [15:0]  unpack_re;
  logic signed [15:0]  unpack_im;
  logic [11:0]         address_index;
  logic                address_profile;
  logic                address_reversed;
  logic [1:0]          address_bank;
  logic [9:0]          address_addr;

  string         vector_dir;
  logic [127:0]  vectors [$];
  int            errors;

  sfft_float_pack u_pack (
    .sample_re  (pack_re),
    .sample_im  (pack_im),
    .word       (pack_word)
  );

  sfft_float_unpack u_unpack (
    .word       (unpack_word),
    .scale      (unpack_scale),
    .sample_re  (unpack_re),
    .sample_im  (unpack_im)
  );

  sfft_frame_addr u_frame_addr (
    .index      (address_index),
    .profile    (address_profile),
    .reversed   (address_reversed),
    .bank       (address_bank),
    .addr       (address_addr)
  );

  // One hex value a line
  task automatic read_vectors(input string name, input int minimum);
    int            handle;
    logic [127:0]  value;
    vectors.delete();
    handle = $fopen({vector_dir, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    while ($fscanf(handle, "%h\n", value) == 1) begin
      vectors.push_back(value);
    end
    $fclose(handle);
    $display("%s: %0d vectors", name, vectors.size());
    if (vectors.size() < minimum) begin
      $fatal(1, "%s holds fewer than %0d vectors", name, minimum);
    end
  endtask

  task automatic mismatch(input string text);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s", text);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors= directory");
    end
    errors = 0;

    // Fixed to float
    read_vectors("pack.hex", 20000);
    foreach (vectors[i]) begin
      pack_re = vectors[i][63:48];
      pack_im = vectors[i][47:32];
      #1;
      if (pack_word !== vectors[i][31:0]) begin
        mismatch($sformatf("pack (%0d, %0d): %08h, expected %08h", pack_re, pack_im, pack_word, vectors[i][31:0]));
      end
    end

    // Float to fixed
    read_vectors("unpack.hex", 9216);
    foreach (vectors[i]) begin
      unpack_word  = vectors[i][71:40];
      unpack_scale = vectors[i][36:32];
      #1;
      if ({unpack_re, unpack_im} !== vectors[i][31:0]) begin
        mismatch($sformatf("unpack %08h scale %0d: %04h %04h, expected %08h", unpack_word, unpack_scale, unpack_re, unpack_im, vectors[i][31:0]));
      end
    end

    // Bank map, with four different banks for every beat
    read_vectors("frame_addr.hex", 12288);
    for (int i = 0; i + 3 < vectors.size(); i += 4) begin
      logic [3:0] banks_seen;
      banks_seen = '0;
      for (int lane = 0; lane < 4; lane++) begin
        address_profile  = vectors[i+lane][32];
        address_reversed = vectors[i+lane][28];
        address_index    = vectors[i+lane][27:16];
        #1;
        if ({address_bank, address_addr} !== {vectors[i+lane][13:12], vectors[i+lane][9:0]}) begin
          mismatch($sformatf("frame_addr profile %0d reversed %0d index %0d: bank %0d addr %0d", address_profile, address_reversed, address_index, address_bank, address_addr));
        end
        banks_seen[address_bank] = 1'b1;
      end
      if (banks_seen != 4'b1111) begin
        mismatch($sformatf("frame_addr bank conflict in the beat of index %0d", address_index));
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_convert: %0d mismatches", errors);
    end
    $display("PASS tb_convert");
    $finish;
  end

endmodule

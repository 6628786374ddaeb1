// ============================================================================
// racon_case.sv
// Reference model case loader and expected results
// ============================================================================

`timescale 1ns/1ps

module racon_case
  import racon_tb_pkg::*;
();

  // ==========================================================================
  // Case contents
  // ==========================================================================

  localparam int MAX_DESCRIPTORS = 1024;
  localparam int MAX_RETUNES     = 256;
  localparam int MAX_FRAMES      = 2048;

  string       name;
  string       folder;
  bit          loaded;

  logic [31:0] config_value [CONFIG_COUNT];
  int          reply_cycles;
  int          guard_cycles;

  logic [63:0] coef_image [256];
  logic [63:0] cal_image  [256];
  logic [63:0] code_image [256];
  int          code_length;

  int          sample_count;
  int          frame_count;

  int          descriptor_count;
  int          descriptor_frame [MAX_DESCRIPTORS];
  logic [63:0] descriptor_value [MAX_DESCRIPTORS];
  logic [63:0] descriptor_mask  [MAX_DESCRIPTORS];

  int          retune_count;
  int          retune_frame [MAX_RETUNES];
  string       retune_kind  [MAX_RETUNES];
  int          retune_bin   [MAX_RETUNES];
  int          retune_frac  [MAX_RETUNES];
  logic [11:0] retune_word  [MAX_RETUNES];

  // Frame index from which the model's keyer is no longer cycle-exact
  int          exact_until_frame;

  int          count_rows;
  int          qualifying  [MAX_FRAMES];
  int          runs        [MAX_FRAMES];
  int          descriptors [MAX_FRAMES];
  int          descriptors_total [MAX_FRAMES];
  int          holdoff     [MAX_FRAMES];

  initial loaded = 1'b0;

  bit failed = 1'b0;

  function automatic void fail(string text);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL case %s: %s", name, text);
    $finish;
  endfunction

  // ==========================================================================
  // Text helpers
  // ==========================================================================

  function automatic bit skip_line(string line);
    if (line.len() == 0)
      return 1'b1;
    if (line.len() >= 2 && line.substr(0, 1) == "//")
      return 1'b1;
    for (int index = 0; index < line.len(); index++)
      if (line[index] != " " && line[index] != "\t" && line[index] != "\n" && line[index] != "\r")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int open_file(string file_name);
    int handle;
    handle = $fopen({folder, "/", file_name}, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s/%s", folder, file_name));
    return handle;
  endfunction

  // Counts data lines of a hex image, comments and blank lines aside
  function automatic int count_lines(string file_name);
    int    handle;
    int    lines;
    string line;
    handle = open_file(file_name);
    lines  = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (!skip_line(line))
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  // ==========================================================================
  // Loader
  // ==========================================================================

  task automatic load(input string case_name, ref logic [23:0] samples [32768]);
    int    handle;
    string line;
    string key;
    int    address;
    int    value;
    int    fields;

    name   = case_name;
    folder = {"tests/cases/", case_name};

    for (int index = 0; index < CONFIG_COUNT; index++)
      config_value[index] = CONFIG_RESET[index];
    reply_cycles = 0;
    guard_cycles = 0;
    handle = open_file("config.txt");
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%s 0x%h 0x%h", key, address, value);
      if (fields == 3) begin
        bit known;
        known = 1'b0;
        for (int index = 0; index < CONFIG_COUNT; index++)
          if (CONFIG_ADDRESS[index] == address[7:0]) begin
            config_value[index] = value;
            known = 1'b1;
          end
        if (!known)
          fail($sformatf("config.txt names address %02h, which is no configuration register", address));
      end else begin
        fields = $sscanf(line, "%s %d", key, value);
        if (fields != 2)
          fail($sformatf("config.txt line not understood: %s", line));
        if (key == "reply_cycles")
          reply_cycles = value;
        else if (key == "guard_cycles")
          guard_cycles = value;
      end
    end
    $fclose(handle);

    for (int index = 0; index < 256; index++) begin
      coef_image[index] = 64'd0;
      cal_image[index]  = 64'd0;
      code_image[index] = 64'd0;
    end
    if (count_lines("coef_ram.hex") != 64)
      fail("coef_ram.hex does not hold 64 words");
    $readmemh({folder, "/coef_ram.hex"}, coef_image, 0, 63);
    if (count_lines("cal_ram.hex") != 256)
      fail("cal_ram.hex does not hold 256 words");
    $readmemh({folder, "/cal_ram.hex"}, cal_image, 0, 255);
    if (count_lines("code_ram.hex") != 256)
      fail("code_ram.hex does not hold 256 words");
    $readmemh({folder, "/code_ram.hex"}, code_image, 0, 255);
    code_length = 1;
    for (int index = 0; index < 256; index++)
      if (code_image[index] != 64'd0)
        code_length = index + 1;

    sample_count = count_lines("samples.hex");
    if (sample_count < 16 || sample_count > 32768 || sample_count % 16 != 0)
      fail($sformatf("samples.hex holds %0d samples, not whole frames", sample_count));
    $readmemh({folder, "/samples.hex"}, samples, 0, sample_count - 1);
    frame_count = sample_count / 16;

    exact_until_frame = 1 << 30;
    descriptor_count  = 0;
    handle = open_file("descriptors.txt");
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        int frame;
        if ($sscanf(line, "// keyer timing is not exact from frame %d", frame) == 1)
          exact_until_frame = frame;
        continue;
      end
      if (skip_line(line))
        continue;
      if (descriptor_count >= MAX_DESCRIPTORS)
        fail("too many descriptors");
      if ($sscanf(line, "%d %h %h", descriptor_frame[descriptor_count],
                  descriptor_value[descriptor_count], descriptor_mask[descriptor_count]) != 3)
        fail($sformatf("descriptors.txt line not understood: %s", line));
      descriptor_count++;
    end
    $fclose(handle);

    retune_count = 0;
    handle = open_file("retunes.txt");
    while (!$feof(handle)) begin
      string kind;
      int    frame;
      int    bin;
      int    frac;
      int    word;
      line = "";
      void'($fgets(line, handle));
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%d %s %d %d %h", frame, kind, bin, frac, word) != 5)
        fail($sformatf("retunes.txt line not understood: %s", line));
      if (retune_count >= MAX_RETUNES)
        fail("too many retunes");
      retune_frame[retune_count] = frame;
      retune_kind[retune_count]  = kind;
      retune_bin[retune_count]   = bin;
      retune_frac[retune_count]  = frac;
      retune_word[retune_count]  = word[11:0];
      retune_count++;
    end
    $fclose(handle);

    count_rows = 0;
    handle = open_file("counts.txt");
    while (!$feof(handle)) begin
      int    frame;
      string retunes;
      line = "";
      void'($fgets(line, handle));
      if (skip_line(line))
        continue;
      if (count_rows >= MAX_FRAMES)
        fail("too many rows in counts.txt");
      if ($sscanf(line, "%d %d %d %d %d %s %d", frame, qualifying[count_rows], runs[count_rows],
                  descriptors[count_rows], descriptors_total[count_rows], retunes,
                  holdoff[count_rows]) != 7)
        fail($sformatf("counts.txt line not understood: %s", line));
      if (frame != count_rows)
        fail($sformatf("counts.txt row %0d is for frame %0d", count_rows, frame));
      count_rows++;
    end
    $fclose(handle);

    loaded = 1'b1;
    $display("CASE %s: %0d frames, %0d descriptors, %0d retunes, keyer exact until frame %0d",
             name, frame_count, descriptor_count, retune_count, exact_until_frame);
  endtask

  // Descriptors expected by the end of a frame
  function automatic int descriptors_by_frame(int frame);
    int count;
    count = 0;
    for (int index = 0; index < descriptor_count; index++)
      if (descriptor_frame[index] <= frame)
        count++;
    return count;
  endfunction

endmodule

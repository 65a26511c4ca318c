// Plays the PHY words and ring writes of a case file into the capture engine's pins.
`timescale 1ns/1ps

module lce_case_player (
  input  logic        core_clk,
  input  logic        ls_clk,
  input  var real     ls_period_ns,
  input  logic        ring_clk,
  output logic        rst_n,
  output logic        ring_rst_n,
  output logic        wclk_dn,
  output logic        wclk_up,
  output logic [39:0] phy_dn_data0,
  output logic [39:0] phy_dn_data1,
  output logic [1:0]  phy_dn_valid,
  output logic [1:0]  phy_dn_lock,
  output logic [39:0] phy_up_data0,
  output logic [39:0] phy_up_data1,
  output logic [1:0]  phy_up_valid,
  output logic [1:0]  phy_up_lock,
  output logic [15:0] ring_in_data,
  output logic        ring_in_strobe,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_strobe
);

  // PHY WINDOW AND PROTOCOL
  localparam real HS_SETUP_NS = 1.6;
  localparam real HS_HOLD_NS = 0.45;
  localparam real LS_SETUP_NS = 2.0;
  localparam real LS_HOLD_NS = 0.4;
  localparam int RUNOUT_EDGES = 4;
  localparam real MIN_GAP_NS = 64.0;
  localparam int RING_LATENCY = 8;
  localparam logic [3:0] RING_NODE = 4'h5;

  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_STOP = 2'd1;
  localparam logic [1:0] ITEM_PERIOD = 2'd2;
  localparam logic [1:0] ITEM_LSMODE = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [39:0] lane0;
    logic [39:0] lane1;
    logic [1:0]  valid;
    logic [1:0]  lock;
    logic [31:0] value;
  } item_t;

  typedef struct packed {
    logic       dir;
    logic       tc;
    logic [4:0] fsn;
  } fire_t;

  item_t queue[2][$];
  bit idle[2];
  bit ls_mode[2];

  int errors = 0;
  int trig_expected = -1;
  fire_t fires[$];
  string labels[$];

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wclk_dn = 1'b0;
    wclk_up = 1'b0;
    phy_dn_data0 = '0;
    phy_dn_data1 = '0;
    phy_dn_valid = '0;
    phy_dn_lock = '0;
    phy_up_data0 = '0;
    phy_up_data1 = '0;
    phy_up_valid = '0;
    phy_up_lock = '0;
    ring_in_data = '0;
    ring_in_strobe = 1'b0;
    idle[0] = 1'b1;
    idle[1] = 1'b1;
    ls_mode[0] = 1'b0;
    ls_mode[1] = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // PHY DRIVE
  task automatic drive(input int dir, input logic [39:0] lane0, input logic [39:0] lane1,
                       input logic [1:0] valid, input logic [1:0] lock);
    if (dir == 0) begin
      phy_dn_data0 = lane0;
      phy_dn_data1 = lane1;
      phy_dn_valid = valid;
      phy_dn_lock = lock;
    end else begin
      phy_up_data0 = lane0;
      phy_up_data1 = lane1;
      phy_up_valid = valid;
      phy_up_lock = lock;
    end
  endtask

  task automatic word_clock(input int dir, input logic level);
    if (dir == 0) begin
      wclk_dn = level;
    end else begin
      wclk_up = level;
    end
  endtask

  // Data changes mid-way through the window between hold and setup of the next edge.
  function automatic real change_after(input real period_ns, input bit ls);
    if (ls) begin
      return (LS_HOLD_NS + period_ns - LS_SETUP_NS) / 2.0;
    end
    return (HS_HOLD_NS + period_ns - HS_SETUP_NS) / 2.0;
  endfunction

  // Entered at the change point after a rising edge, left at the same point of the next one.
  task automatic hs_word(input int dir, input item_t item, input real period_ns);
    drive(dir, item.lane0, item.lane1, item.valid, item.lock);
    #(period_ns / 2.0 - change_after(period_ns, 1'b0));
    word_clock(dir, 1'b0);
    #(period_ns / 2.0);
    word_clock(dir, 1'b1);
    #(change_after(period_ns, 1'b0));
  endtask

  task automatic ls_word(input int dir, input item_t item);
    drive(dir, item.lane0, item.lane1, item.valid, item.lock);
    @(posedge ls_clk);
    #(change_after(ls_period_ns, 1'b1));
  endtask

  task automatic ls_align();
    @(posedge ls_clk);
    #(change_after(ls_period_ns, 1'b1));
  endtask

  // The clock stops after the specification's minimum of 4 edges past the last word.
  task automatic run_out(input int dir, input item_t last, input real period_ns);
    item_t quiet;
    quiet = last;
    quiet.valid = 2'b00;
    repeat (RUNOUT_EDGES) begin
      hs_word(dir, quiet, period_ns);
    end
    #(period_ns / 2.0 - change_after(period_ns, 1'b0));
    word_clock(dir, 1'b0);
  endtask

  task automatic play(input int dir);
    item_t item;
    item_t last;
    real period_ns;
    real low_since;
    real gap_ns;
    bit running;
    bit aligned;
    period_ns = 3.4303;
    last = '0;
    low_since = 0.0;
    gap_ns = 0.0;
    running = 1'b0;
    aligned = 1'b0;
    forever begin
      if (queue[dir].size() == 0) begin
        idle[dir] = 1'b1;
        if (ls_mode[dir]) begin
          if (!aligned) begin
            ls_align();
          end
          item = last;
          item.valid = 2'b00;
          ls_word(dir, item);
          aligned = 1'b1;
        end else if (running) begin
          run_out(dir, last, period_ns);
          running = 1'b0;
          low_since = $realtime;
          gap_ns = MIN_GAP_NS;
        end else begin
          @(posedge core_clk);
          aligned = 1'b0;
        end
        continue;
      end

      idle[dir] = 1'b0;
      item = queue[dir].pop_front();
      case (item.kind)
        ITEM_PERIOD: begin
          period_ns = real'(item.value) / 1000.0;
        end

        ITEM_LSMODE: begin
          if (item.value != 0 && running) begin
            run_out(dir, last, period_ns);
            running = 1'b0;
            low_since = $realtime;
            gap_ns = MIN_GAP_NS;
          end
          ls_mode[dir] = item.value != 0;
          aligned = 1'b0;
        end

        ITEM_STOP: begin
          if (ls_mode[dir]) begin
            low_since = $realtime;
            while ($realtime < low_since + real'(item.value)) begin
              if (!aligned) begin
                ls_align();
              end
              item = last;
              item.valid = 2'b00;
              ls_word(dir, item);
              aligned = 1'b1;
            end
          end else begin
            if (running) begin
              run_out(dir, last, period_ns);
              running = 1'b0;
              low_since = $realtime;
            end
            gap_ns = real'(item.value);
          end
        end

        default: begin
          last = item;
          if (ls_mode[dir]) begin
            if (!aligned) begin
              ls_align();
            end
            ls_word(dir, item);
            aligned = 1'b1;
          end else if (running) begin
            hs_word(dir, item, period_ns);
          end else begin
            if ($realtime < low_since + gap_ns) begin
              #(low_since + gap_ns - $realtime);
            end
            drive(dir, item.lane0, item.lane1, item.valid, item.lock);
            #(period_ns - change_after(period_ns, 1'b0));
            word_clock(dir, 1'b1);
            #(change_after(period_ns, 1'b0));
            running = 1'b1;
            gap_ns = MIN_GAP_NS;
          end
        end
      endcase
    end
  endtask

  initial begin : player_dn
    play(0);
  end

  initial begin : player_up
    play(1);
  end

  task automatic wait_played();
    while (queue[0].size() != 0 || queue[1].size() != 0 || !idle[0] || !idle[1]) begin
      @(posedge core_clk);
    end
  endtask

  // RING WRITES
  // Words go out at the falling edge. The header must come back RING_LATENCY cycles later with
  // its error flag clear, or the write was not performed.
  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    logic [15:0] header;
    logic [15:0] words[3];
    header = {RING_NODE, 1'b1, 1'b0, 2'b00, addr};
    words[0] = header;
    words[1] = data[31:16];
    words[2] = data[15:0];
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_strobe = 1'b1;
      ring_in_data = words[index];
    end
    @(negedge ring_clk);
    ring_in_strobe = 1'b0;
    ring_in_data = '0;
    repeat (RING_LATENCY - 3) begin
      @(negedge ring_clk);
    end
    if (ring_out_strobe !== 1'b1 || ring_out_data !== header) begin
      fail($sformatf("ring write of %h to %h: header came back as %b %h", data, addr, ring_out_strobe, ring_out_data));
    end
    repeat (2) begin
      @(negedge ring_clk);
    end
  endtask

  // CASE FILE
  task automatic split(input string line, output string fields[$]);
    string field;
    byte character;
    fields.delete();
    field = "";
    for (int index = 0; index <= line.len(); index++) begin
      character = index < line.len() ? line.getc(index) : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (field.len() > 0) begin
          fields.push_back(field);
        end
        field = "";
      end else begin
        field = {field, string'(character)};
      end
    end
  endtask

  function automatic logic [63:0] hex_of(input string field);
    logic [63:0] value;
    value = '0;
    void'($sscanf(field, "%h", value));
    return value;
  endfunction

  function automatic int int_of(input string field);
    int value;
    value = 0;
    void'($sscanf(field, "%d", value));
    return value;
  endfunction

  function automatic int dir_of(input string name);
    return name == "up" ? 1 : 0;
  endfunction

  task automatic push(input int dir, input logic [1:0] kind, input logic [39:0] lane0, input logic [39:0] lane1,
                      input logic [1:0] valid, input logic [1:0] lock, input logic [31:0] value);
    item_t item;
    item.kind = kind;
    item.lane0 = lane0;
    item.lane1 = lane1;
    item.valid = valid;
    item.lock = lock;
    item.value = value;
    queue[dir].push_back(item);
    idle[dir] = 1'b0;
  endtask

  // Declarations are read in a first pass, because FIRE and TRIG stand at the end of a case.
  task automatic read_declarations(input string path);
    int file;
    string line;
    string fields[$];
    fire_t fire;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      split(line, fields);
      if (fields.size() == 0) begin
        continue;
      end
      if (fields[0] == "#" && fields.size() >= 2 && fields[1] == "LABEL") begin
        line = "";
        for (int index = 2; index < fields.size(); index++) begin
          line = {line, index > 2 ? " " : "", fields[index]};
        end
        labels.push_back(line);
      end else if (fields[0] == "TRIG") begin
        trig_expected = int_of(fields[1]);
      end else if (fields[0] == "FIRE") begin
        fire.dir = fields[1] == "up";
        fire.tc = 1'(int_of(fields[2]));
        fire.fsn = 5'(int_of(fields[3]));
        fires.push_back(fire);
      end
    end
    $fclose(file);
  endtask

  // Records and ring reads are not checked here.
  task automatic run(input string path);
    int file;
    string line;
    string fields[$];
    read_declarations(path);
    file = $fopen(path, "r");
    if (file == 0) begin
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      split(line, fields);
      if (fields.size() == 0) begin
        continue;
      end
      case (fields[0])
        "PERIOD": push(dir_of(fields[1]), ITEM_PERIOD, '0, '0, '0, '0, int_of(fields[2]));
        "LSMODE": push(dir_of(fields[1]), ITEM_LSMODE, '0, '0, '0, '0, int_of(fields[2]));
        "STOP": push(dir_of(fields[1]), ITEM_STOP, '0, '0, '0, '0, int_of(fields[2]));
        "W": push(dir_of(fields[1]), ITEM_WORD, 40'(hex_of(fields[2])), 40'(hex_of(fields[3])),
                  2'(hex_of(fields[4])), 2'(hex_of(fields[5])), '0);
        "WAIT": begin
          wait_played();
          #(real'(int_of(fields[1])));
        end
        "RING": begin
          if (fields[1] == "W") begin
            ring_write(8'(hex_of(fields[2])), 32'(hex_of(fields[3])));
          end else begin
            fail($sformatf("RING %s is not played here", fields[1]));
          end
        end
        "END": begin
          wait_played();
          break;
        end
        default: begin
        end
      endcase
    end
    $fclose(file);
  endtask

  // RESET
  task automatic start();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(30.0);
  endtask

endmodule

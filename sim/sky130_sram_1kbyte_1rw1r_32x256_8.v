module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        read0;
  reg        read1;
  reg [7:0]  read_addr0;
  reg [7:0]  read_addr1;

  integer i;

  // port 0 write and read request
  always @(posedge clk0) begin
    read0 <= !csb0 && web0;
    read_addr0 <= addr0;
    if (!csb0 && !web0) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (wmask0[i]) begin
          mem[addr0][8*i +: 8] <= din0[8*i +: 8];
        end
      end
    end
  end

  // port 1 read request
  always @(posedge clk1) begin
    read1 <= !csb1;
    read_addr1 <= addr1;
  end

  // read data after the falling edge, held until the next read
  always @(negedge clk0) begin
    if (read0) begin
      dout0 <= mem[read_addr0];
    end
  end

  always @(negedge clk1) begin
    if (read1) begin
      dout1 <= mem[read_addr1];
    end
  end

  // port 0 timing of the intersection tables, whose contents survive rst_n.
  // web0 may change, and csb0 and addr0 may change while web0 is 0, only in
  // the time step of a rising clk0 edge. the RTL and the cells run without
  // delays, so a later change comes from elsewhere (a register cleared by a
  // reset between edges, for one), and in silicon it can write an entry that
  // was not addressed. the candidate store's macros lose their contents on
  // rst_n and are not checked.
  reg        table_port;
  reg        check0;
  reg        last_csb0;
  reg        last_web0;
  reg  [7:0] last_addr0;
  realtime   rise0;
  realtime   fault0_time;
  realtime   probe_start;
  integer    faults0;
  string     path;

  initial begin
    check0 = 1'b0;
    rise0 = -1.0;
    fault0_time = -1.0;
    faults0 = 0;
    path = $sformatf("%m");
    table_port = 1'b0;
    for (int n = 0; n + 9 <= path.len(); n++) begin
      if (path.substr(n, n + 8) == ".u_table.") begin
        table_port = 1'b1;
      end
    end

`ifdef UNIT_DELAY
    // cells with unit delays move every pin past the edge
    probe_start = $realtime;
    `UNIT_DELAY ;
    if (table_port && $realtime != probe_start) begin
      table_port = 1'b0;
      $display("%s: port 0 timing not checked, the cells have unit delays", path);
    end
`endif
    if (table_port) begin
      $display("%s: port 0 timing checked", path);
    end
    check0 = table_port;
  end

  always @(posedge clk0) begin
    rise0 = $realtime;
  end

  always @(csb0 or web0 or addr0) begin
    if (check0 && rise0 >= 0.0 && $realtime != rise0 && $realtime != fault0_time
        && ((web0 !== last_web0 && ^{web0, last_web0} !== 1'bx)
            || ((csb0 !== last_csb0 || addr0 !== last_addr0) && (web0 === 1'b0 || last_web0 === 1'b0)))) begin
      fault0_time = $realtime;
      faults0 = faults0 + 1;
      $error("%s: port 0 changed at %0t, %0.3f ns after the rising clk0 edge: csb0 %b to %b, web0 %b to %b, addr0 %h to %h",
             path, $realtime, $realtime - rise0, last_csb0, csb0, last_web0, web0, last_addr0, addr0);
    end
    last_csb0 = csb0;
    last_web0 = web0;
    last_addr0 = addr0;
  end

  final begin
    if (faults0 > 0) begin
      $display("%s: port 0 changed between rising clk0 edges %0d times", path, faults0);
    end
  end

endmodule

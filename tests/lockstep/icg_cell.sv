// Clock gate cell model for the lockstep bench
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  int                id;
  bit                late;
  bit                early;
  logic              enable;
  logic              latched = 1'b0;
  logic              delayed = 1'b0;
  logic              suppress = 1'b0;
  logic              previous = 1'b0;
  longint unsigned   edges = 0;
  longint unsigned   counted = 0;
  longint unsigned   passed = 0;
  longint unsigned   last_edges [$];

  // Read the last edge of each open period that the recording run saw
  task automatic load_replay(input string file);
    int handle;
    int gate;
    longint unsigned edge_number;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("lockstep: ERROR cannot read %s", file);
      $finish;
    end
    while ($fscanf(handle, "%d %d\n", gate, edge_number) == 2)
      if (gate == id)
        last_edges.push_back(edge_number);
    $fclose(handle);
  endtask

  initial begin
    string fault;
    string file;
    id = lockstep_gates::register();
    fault = "";
    void'($value$plusargs("gate_fault=%s", fault));
    late = fault == "late";
    early = fault == "early";
    if (early) begin
      file = "";
      void'($value$plusargs("gate_replay=%s", file));
      load_replay(file);
    end
  end

  // A late gate takes the enable one cycle after it was formed. An early gate
  // drops the last edge of each open period, as recorded by a run without faults.
  assign enable = SE | (late ? delayed : ENA & !suppress);

  // Latch open while CLK is low
  // It closes on the rising edge before the registers that form ENA change,
  // so each edge is gated by the value that ENA had before it.
  always_latch begin
    if (!CLK)
      latched = enable;
  end

  assign GCLK = CLK & latched;

  // Count the gates that pass the next edge
  always @(posedge latched)
    lockstep_gates::open_gates++;

  always @(negedge latched)
    lockstep_gates::open_gates--;

  // Count edges after the power-on reset and record where each open period ends
  always @(posedge CLK) begin
    edges++;
    if ($realtime > 200.0) begin
      counted++;
      if (latched)
        passed++;
    end
    if (previous && !latched && lockstep_gates::record_handle != 0)
      $fdisplay(lockstep_gates::record_handle, "%0d %0d", id, edges - 1);
    previous = latched;
    delayed <= ENA;
    while (last_edges.size() > 0 && last_edges[0] <= edges)
      void'(last_edges.pop_front());
  end

  always @(negedge CLK)
    suppress = early && last_edges.size() > 0 && last_edges[0] == edges + 1;

  final
    $display("lockstep: gate %0d %m passed %0d of %0d edges", id, passed, counted);

endmodule

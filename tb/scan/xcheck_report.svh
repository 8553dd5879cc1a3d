// Tally and report of the four-state reset checks. The including bench defines
// CONTROLS, control_name(i), and calls sample() for the bits of a clock domain at that
// clock's falling edge, and report() at the end.

int  edges = 0;                         // rising edges of clk so far
realtime first_known [CONTROLS];        // first time a bit was 0 or 1, -1 if never
int  samples_after [CONTROLS];          // samples after the release
int  unknown_after [CONTROLS];          // of which X or Z
int  high_after [CONTROLS];             // of which 1
realtime first_bad [CONTROLS];          // first unknown sample after the release
logic first_bad_value [CONTROLS];

initial begin
  for (int i = 0; i < CONTROLS; i++) begin
    first_known[i] = -1;
    samples_after[i] = 0;
    unknown_after[i] = 0;
    high_after[i] = 0;
    first_bad[i] = -1;
  end
end

// which: the bits of this clock domain; after: its reset pins have risen
task automatic sample(input logic [CONTROLS-1:0] value, input logic [CONTROLS-1:0] which, input bit after);
  for (int i = 0; i < CONTROLS; i++) begin
    if (which[i] !== 1'b1) continue;
    if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
      if (after) begin
        unknown_after[i]++;
        if (first_bad[i] < 0) begin
          first_bad[i] = $realtime;
          first_bad_value[i] = value[i];
        end
      end
    end else if (first_known[i] < 0) begin
      first_known[i] = $realtime;
    end
    if (after) begin
      samples_after[i]++;
      if (value[i] === 1'b1) high_after[i]++;
    end
  end
endtask

task automatic report(input string unit_name, input int data_unknown, input int data_bits);
  int passed = 0;
  int failed = 0;
  $display("XCHECK %s: control outputs after the reset pins rose", unit_name);
  for (int i = 0; i < CONTROLS; i++) begin
    bit ok = samples_after[i] > 0 && unknown_after[i] == 0;
    string known = first_known[i] < 0 ? "never known" : $sformatf("known from %0.3f ns", first_known[i]);
    string bad = first_bad[i] < 0 ? "" : $sformatf(", first %b at %0.3f ns", first_bad_value[i], first_bad[i]);
    $display("XCHECK %s %s unknown in %0d of %0d samples%s, high in %0d  %s", pad(control_name(i), 16),
             pad(known, 24), unknown_after[i], samples_after[i], bad, high_after[i], ok ? "PASS" : "FAIL");
    if (ok) passed++;
    else failed++;
  end
  $display("XCHECK data outputs (not checked): %0d of %0d bits unknown at the end", data_unknown, data_bits);
  $display("xcheck: %0d passed, %0d failed", passed, failed);
  if (failed == 0) $display("XCHECK PASS");
  else $display("XCHECK FAIL");
endtask

function automatic string pad(input string text, input int columns);
  string result = text;
  while (result.len() < columns) result = {result, " "};
  return result;
endfunction

function automatic int unknown_bits(input logic [4095:0] value, input int bits);
  int count = 0;
  for (int i = 0; i < bits; i++)
    if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
  return count;
endfunction

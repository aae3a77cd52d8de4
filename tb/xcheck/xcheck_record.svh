// Unknown-value record

localparam int SIGNAL_LIMIT = 64;
localparam int REPORT_LIMIT = 8;

string   signal_name [SIGNAL_LIMIT];
string   first_reason [SIGNAL_LIMIT];
realtime first_time [SIGNAL_LIMIT];
int      bad_count [SIGNAL_LIMIT];
int      sample_count [SIGNAL_LIMIT];
int      failure_total = 0;

// Record a sample that is X or Z anywhere
task automatic known(input int id, input string name, input logic [255:0] value);
  note(id, name, $isunknown(value), "unknown");
endtask

// Record a sample that differs from its required value
task automatic equal(input int id, input string name, input logic [255:0] value,
                     input logic [255:0] expected, input string rule);
  note(id, name, value !== expected, rule);
endtask

task automatic note(input int id, input string name, input bit bad, input string reason);
  signal_name[id] = name;
  sample_count[id]++;
  if (bad) begin
    if (bad_count[id] == 0) begin
      first_time[id] = $realtime;
      first_reason[id] = reason;
      $display("xcheck: %0.3f ns %s %s", $realtime, name, reason);
    end
    bad_count[id]++;
    failure_total++;
  end
endtask

// Print the verdict with the earliest offenders first
task automatic verdict(input string required_missing);
  int order [SIGNAL_LIMIT];
  int offenders;
  int samples;
  int swap;

  samples = 0;
  offenders = 0;
  for (int id = 0; id < SIGNAL_LIMIT; id++) begin
    samples += sample_count[id];
    if (bad_count[id] != 0) begin
      order[offenders] = id;
      offenders++;
    end
  end
  for (int i = 1; i < offenders; i++) begin
    for (int k = i; k > 0 && first_time[order[k]] < first_time[order[k - 1]]; k--) begin
      swap = order[k];
      order[k] = order[k - 1];
      order[k - 1] = swap;
    end
  end
  $display("xcheck: %0d samples of %0d signals", samples, count_signals());

  // An empty record means the checks never ran, which is a failure
  if (samples == 0 || offenders != 0 || required_missing != "") begin
    $display("XCHECK FAIL");
    if (samples == 0) begin
      $display("  no sample was taken");
    end
    if (required_missing != "") begin
      $display("  %s", required_missing);
    end
    for (int k = 0; k < offenders && k < REPORT_LIMIT; k++) begin
      $display("  %-24s %-26s first at %0.3f ns, %0d of %0d samples", signal_name[order[k]],
               first_reason[order[k]], first_time[order[k]], bad_count[order[k]],
               sample_count[order[k]]);
    end
    if (offenders > REPORT_LIMIT) begin
      $display("  and %0d more signals", offenders - REPORT_LIMIT);
    end
  end else begin
    $display("XCHECK PASS");
  end
endtask

function automatic int count_signals();
  int total;
  total = 0;
  for (int id = 0; id < SIGNAL_LIMIT; id++) begin
    if (sample_count[id] != 0) begin
      total++;
    end
  end
  return total;
endfunction

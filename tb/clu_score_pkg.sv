package clu_score_pkg;

  import clu_ref_pkg::*;

  // tallies of counter_reset_check, which binds into clu_core of the RTL; they stay at zero, and
  // rule_check_bound low, in a bench built without it or around a netlist, which has no clu_core
  bit rule_check_bound = 0;
  int unsigned rule_violations = 0;
  int unsigned datapath_reset_starts = 0;
  int unsigned first_cycle_merge_steps = 0;

  class record_check;

    // multiset difference: what a holds beyond b
    static function void difference(bit [63:0] a[$], bit [63:0] b[$], ref bit [63:0] extra[$]);
      int j;
      a.sort();
      b.sort();
      extra.delete();
      j = 0;
      foreach (a[i]) begin
        while (j < b.size() && b[j] < a[i]) j++;
        if (j < b.size() && b[j] == a[i]) j++;
        else extra.push_back(a[i]);
      end
    endfunction

    // an empty string when got matches expected, else a summary and detail lines
    static function string compare(string label, bit [63:0] expected[$], bit [63:0] got[$], ref string lines[$]);
      bit [63:0] missing[$];
      bit [63:0] unexpected[$];
      lines.delete();
      difference(expected, got, missing);
      difference(got, expected, unexpected);
      if (missing.size() == 0 && unexpected.size() == 0) return "";
      foreach (missing[i]) begin
        if (i >= 6) break;
        lines.push_back($sformatf("    expected   %s", record_text(missing[i])));
        foreach (unexpected[j])
          if (unexpected[j][63:62] == missing[i][63:62] && unexpected[j][19:0] == missing[i][19:0])
            lines.push_back($sformatf("    got        %s", record_text(unexpected[j])));
      end
      foreach (unexpected[i]) begin
        if (i >= 6) break;
        lines.push_back($sformatf("    unexpected %s", record_text(unexpected[i])));
      end
      return $sformatf("%s: %0d records expected, %0d received, %0d missing, %0d unexpected", label, expected.size(),
                       got.size(), missing.size(), unexpected.size());
    endfunction

    static function int hits(bit [63:0] records[$]);
      int total;
      total = 0;
      foreach (records[i]) total += records[i][24:20];
      return total;
    endfunction

  endclass

endpackage

/* Bad input for scripts/scan_paths/prove.tcl, written by hand for this
   project. Read after the kit's files, it gives the scan flip-flop a next
   state that reads SI while SE is 0, which the proof must reject. Only the
   groups that the proof reads are present; no timing. */
library (bad_scan_cells) {
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!SI * !SE) + (SE * !SI)";
    }
  }
}

# expect: invariant "no read after write hazard" failed
s/^  HOLD_SECOND_ISSUE: true;/  HOLD_SECOND_ISSUE: false;/

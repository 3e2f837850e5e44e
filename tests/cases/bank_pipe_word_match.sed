# expect: invariant "no increment lost or doubled" failed
s/^  MATCH_TAG: true;/  MATCH_TAG: false;/

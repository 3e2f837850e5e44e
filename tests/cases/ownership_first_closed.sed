# expect: drain starts with increments still queued
s/^  CLOSED_BANKS_NEEDED: BANKS;/  CLOSED_BANKS_NEEDED: 1;/

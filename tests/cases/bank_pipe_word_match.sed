s/^  MATCH_TAG: true;/  MATCH_TAG: false;/

# ============================================================================
# newest_release.sed  Freeing the newest copy keeps its older copy marked
# ============================================================================
# model: hwb_pipeline.m
# expect: lookup returns a stale copy
s/^\(  FIX_NEWEST_RELEASE *\): true;/\1: false;/

# ============================================================================
# pipeline_free.sed  Drained unit freed during its own write
# ============================================================================
# model: hwb_pipeline.m
# expect: free of a unit with a write in progress
s/^\(  FIX_FREE_AFTER_WRITE *\): true;/\1: false;/

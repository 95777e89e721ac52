# ============================================================================
# journal_index.sed  Journal liveness without the index compare
# ============================================================================
# model: hwb_pipeline.m
# expect: flush leaves journal order
s/^\(  FIX_JOURNAL_JIDX *\): true;/\1: false;/
s/^\(  LOOKUPS *\): true;/\1: false;/

# ============================================================================
# journal_index.sed  Journal liveness without the index compare
# ============================================================================
# model: hwb_pipeline.m
# expect: invariant
s/^\(  FIX_JOURNAL_JIDX *\): true;/\1: false;/

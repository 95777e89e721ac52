# ============================================================================
# merge_wins.sed  Accept wins over a merge or join
# ============================================================================
# model: hwb_pipeline.m
# expect: invariant "draining unit has no write but the last" failed
s/^\(  FIX_MERGE_WINS *\): true;/\1: false;/

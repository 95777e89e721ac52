# ============================================================================
# ready_queue.sed  Drain request taken while a transfer waits
# ============================================================================
# model: hwb_pipeline.m
# expect: second accepted transfer while one waits
s/^\(  FIX_READY_QUEUE *\): true;/\1: false;/

# ============================================================================
# free_after_write.sed  Drained unit freed during its own write
# ============================================================================
# model: hwb_messages.m
# expect: packet end for an entry without a write in progress
s/^\(  FIX_FREE_AFTER_WRITE *\): true;/\1: false;/

# ============================================================================
# flush_index.sed  Flush takes a journal entry without the index check
# ============================================================================
# model: hwb_messages.m
# expect: flush take of an entry that is free or draining
s/^\(  FIX_FLUSH_INDEX_CHECK *\): true;/\1: false;/

# ============================================================================
# newest_release.sed  Freeing the newest copy keeps its older copy marked
# ============================================================================
# model: hwb_messages.m
# expect: invariant
s/^\(  FIX_NEWEST_RELEASE *\): true;/\1: false;/

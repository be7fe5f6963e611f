# RELEASE 1.4: THE GROUP POSITION CONFIRMED, LAID OUT ANEW
# Release 1.3's patched sources with eco/r14.patch applied in build/r14/src,
# laid out by flow/release.mk's rules with release 1.3's settings and stage
# links in flow/r13.
$(eval $(call release_rules,r14,R14,R13_SRC,eco/r14.patch,flow/r13))
$(call release_stages,R14)

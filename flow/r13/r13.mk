# RELEASE 1.3: THE FUNCTION REPAIRS, LAID OUT ANEW
# Release 1.1's patched sources with eco/r13.patch applied in build/r13/src,
# laid out by flow/release.mk's rules with the settings and stage links in
# flow/r13.
$(eval $(call release_rules,r13,R13,TEI_SRC,eco/r13.patch,flow/r13))
$(call release_stages,R13)

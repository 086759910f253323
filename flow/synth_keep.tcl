# Kept hierarchy

# Mark every elaborated copy of the kept modules. The slang frontend names each
# copy after its instance (regfile$nprach.u_regfile), so match on the prefix.
foreach module [tee -q -s result.string select -list-mod *] {
  foreach kept $::env(KEEP_HIERARCHY_MODULES) {
    if {[string match "${kept}\$*" $module] || $module eq $kept} {
      puts "Keeping hierarchy of $module"
      rtlil::set_attr -mod -bool $module keep_hierarchy 1
    }
  }
}

# Digest check on a moved instance

source [file join [file dirname [info script]] .. .. flow scripts base_digest.tcl]
read_db $::env(MOVED_BASE_DB)
set block [ord::get_db_block]

# The base as built must match one digest, or the moved case below proves nothing
set matched [base_digest_check $block $::env(MOVED_BASE_DIGESTS) "moved base, as built"]

# Move one cell by one site
set inst [$block findInst $::env(MOVED_BASE_INST)]
if {$inst eq "NULL"} {
    error "moved base: no instance $::env(MOVED_BASE_INST)"
}
lassign [$inst getLocation] x y
set site [[$inst getMaster] getSite]
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "moved base: [$inst getName] moved from ($x, $y) to ([expr {$x + [$site getWidth]}], $y)"

# The check must stop and name that cell
if {![catch {base_digest_check $block $::env(MOVED_BASE_DIGESTS) "moved base"} message]} {
    error "moved base: the digest check passed a base with a moved instance"
}
puts $message
if {![regexp -- "against [string map {. \\.} $matched] the base differs at line \[0-9\]+: built 'cell [string map {$ \\$ . \\.} [$inst getName]] " $message]} {
    error "moved base: the digest check failed without naming [$inst getName] against $matched"
}
puts "moved base: the digest check stopped at the moved instance"

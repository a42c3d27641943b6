proc open_block {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$path holds no design" }
  return [$chip getBlock]
}

# The fence has steered global placement. Repair and clock buffers join no group, and the legaliser
# rejected the ones that landed inside it (DPL-0033 with site and overlap faults at the fence), so the
# fence ends here and legalisation keeps every cell near its global place.
set block [ord::get_db_block]
set group [$block findGroup event_buffer_column]
set region [$block findRegion event_buffer_column]
if {$group ne "NULL"} {
  odb::dbGroup_destroy $group
}
if {$region ne "NULL"} {
  odb::dbRegion_destroy $region
}

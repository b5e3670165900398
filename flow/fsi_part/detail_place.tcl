# The band's region has guided global placement and repair. The legalizer would treat it as a
# fence and push every repair buffer out of the band, so it is dropped before legalization.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
